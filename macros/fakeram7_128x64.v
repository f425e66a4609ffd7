// Single-port line macro model
module fakeram7_128x64 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [6:0]   addr_in,
  input      [63:0]  wd_in,
  output reg [63:0]  rd_out
);

  reg [63:0] memory [0:127];

  // Fault injection state
  reg [8*256-1:0] fault_text;
  reg [8*256-1:0] instance_path;
  reg             stuck_word5_bit0;
  integer         text_length;
  integer         path_length;
  integer         offset;
  integer         index;
  reg             match;
  reg [63:0]      path_hash;
  integer         position;

  // Contents and read data start from $urandom values instead of X. Both
  // simulators then see defined, seed-dependent garbage, so a design that
  // reads a word before writing it shows up as a mismatch in either one.
  // A hash of the instance path is mixed in because some simulators give
  // every instance the same random sequence.
  initial begin
    $sformat(instance_path, "%m");
    path_hash = 64'hCBF29CE484222325;
    for (position = 0; position < 256; position = position + 1)
      path_hash = (path_hash ^ {56'd0, instance_path[8*position +: 8]}) * 64'h100000001B3;
    for (position = 0; position < 128; position = position + 1) begin
      path_hash = path_hash * 64'h100000001B3 + 64'd1;
      memory[position] = {$urandom, $urandom} ^ path_hash;
    end
    rd_out = {$urandom, $urandom} ^ path_hash;
  end

  // Match +sram_fault=<text> against this instance path
  initial begin
    stuck_word5_bit0 = 1'b0;
    fault_text = 0;
    if ($value$plusargs("sram_fault=%s", fault_text)) begin
      $sformat(instance_path, "%m");
      text_length = 0;
      while (text_length < 256 && fault_text[8*text_length +: 8] != 8'd0)
        text_length = text_length + 1;
      path_length = 0;
      while (path_length < 256 && instance_path[8*path_length +: 8] != 8'd0)
        path_length = path_length + 1;
      for (offset = 0; text_length > 0 && offset + text_length <= path_length; offset = offset + 1) begin
        match = 1'b1;
        for (index = 0; index < text_length; index = index + 1)
          if (instance_path[8*(offset+index) +: 8] != fault_text[8*index +: 8])
            match = 1'b0;
        if (match)
          stuck_word5_bit0 = 1'b1;
      end
      if (stuck_word5_bit0)
        $display("%m: bit 0 of word 5 stuck at 0");
    end
  end

  // Write or read on the rising edge
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else if (stuck_word5_bit0 && addr_in == 7'd5)
        rd_out <= {memory[addr_in][63:1], 1'b0};
      else
        rd_out <= memory[addr_in];
    end
  end

endmodule
