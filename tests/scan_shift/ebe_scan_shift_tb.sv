// Scan shift through every chain
`timescale 1ns/1ps

module ebe_scan_shift_tb;

  localparam real TCK_PERIOD = 10.0;
  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int PATTERN_CYCLES = 256;
  localparam int SEARCH_MARGIN = 64;

  logic          clk = 1'b0;
  logic          rst_n = 1'b1;
  logic          in_ready;
  logic          out_valid;
  logic [127:0]  out_data;
  logic          out_status;
  logic          out_sol;
  logic          out_eol;
  logic          out_sof;
  logic          out_eof;
  logic          tck = 1'b0;
  logic          tdo;
  logic          trst_n = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  ebe dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_data    (64'd0),
    .in_cfg     (1'b0),
    .in_sof     (1'b0),
    .in_eof     (1'b0),
    .out_valid  (out_valid),
    .out_ready  (1'b1),
    .out_data   (out_data),
    .out_status (out_status),
    .out_sol    (out_sol),
    .out_eol    (out_eol),
    .out_sof    (out_sof),
    .out_eof    (out_eof),
    .tck        (tck),
    .tms        (1'b1),
    .tdi        (1'b0),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(TCK_PERIOD / 2) tck = ~tck;

  int length [CHAINS];
  int longest;
  int cycles;
  logic sent [CHAINS][MAX_LENGTH + PATTERN_CYCLES];
  logic seen [CHAINS][MAX_LENGTH + PATTERN_CYCLES];
  logic [31:0] lfsr [CHAINS];

  // Next bit of a chain's own pseudo-random pattern
  function automatic logic next_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  // Cycles in which the output follows the input after a delay and an inversion
  function automatic int agreeing(int chain, int delay, logic invert);
    int count;
    count = 0;
    for (int cycle = delay; cycle < cycles; cycle++)
      if (seen[chain][cycle] === (sent[chain][cycle - delay] ^ invert))
        count++;
    return count;
  endfunction

  initial begin
    int failed;

    // Chain lengths from the chain file
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1
          || length[chain] > MAX_LENGTH) begin
        $display("scan_shift: FAIL no length for chain %0d (+length%0d=N)", chain, chain);
        $error("chain length missing");
        $finish;
      end
      longest = longest > length[chain] ? longest : length[chain];
      lfsr[chain] = 32'h9E3779B9 ^ (32'(chain + 1) * 32'h01000193);
    end
    cycles = longest + PATTERN_CYCLES;
    $display("scan_shift: test_mode and scan_en high, %0d chains of up to %0d flops, %0d tck cycles",
             CHAINS, longest, cycles);

    // Shift a pattern in on the falling edge and strobe scan_out before the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge tck);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
      if (cycle % 256 == 255)
        $display("scan_shift: %0d of %0d cycles shifted", cycle + 1, cycles);
    end

    // Judge each chain by its length and polarity
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic invert;
      int needed;
      invert = length[chain] % 2;
      needed = cycles - length[chain];
      if (agreeing(chain, length[chain], invert) == needed) begin
        $display("scan_shift: PASS chain %0d, %0d flops, %0s", chain, length[chain],
                 invert ? "inverted" : "not inverted");
      end else begin
        int found_delay;
        logic found_invert;
        found_delay = -1;
        found_invert = 1'b0;
        for (int delay = 1; delay <= longest + SEARCH_MARGIN && found_delay < 0; delay++)
          for (int polarity = 0; polarity < 2; polarity++)
            if (found_delay < 0 && delay < cycles && agreeing(chain, delay, 1'(polarity)) == cycles - delay) begin
              found_delay = delay;
              found_invert = 1'(polarity);
            end
        failed++;
        if (found_delay < 0)
          $display("scan_shift: FAIL chain %0d, expected %0d flops %0s, but scan_out follows scan_in at no length",
                   chain, length[chain], invert ? "inverted" : "not inverted");
        else
          $display("scan_shift: FAIL chain %0d, expected %0d flops %0s, found %0d %0s", chain, length[chain],
                   invert ? "inverted" : "not inverted", found_delay, found_invert ? "inverted" : "not inverted");
      end
    end

    if (failed == 0) begin
      $display("scan_shift: PASS all %0d chains shift with their length and polarity", CHAINS);
    end else begin
      $display("scan_shift: FAIL %0d of %0d chains", failed, CHAINS);
      $error("scan chains broken");
    end
    $finish;
  end

endmodule
