// March C- memory BIST
module ebe_mbist (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               bist_request,
  input  logic               grant,
  output logic               pending,
  output logic               running,
  output logic               done,
  output logic [19:0]        fail_map,
  output logic               sp_ce,
  output logic               sp_we,
  output logic [6:0]         sp_addr,
  output logic [63:0]        sp_wd,
  input  logic [12*64-1:0]   sp_rd,
  output logic               tp_ren,
  output logic [6:0]         tp_raddr,
  output logic               tp_wen,
  output logic [6:0]         tp_waddr,
  output logic [63:0]        tp_wd,
  input  logic [8*64-1:0]    tp_rd
);

  localparam int LINE_MACROS = 12;
  localparam int DISTANCE_MACROS = 8;
  localparam int MACROS = LINE_MACROS + DISTANCE_MACROS;
  localparam int WORD = 64;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                   request_sync;
  logic                   request_last;
  logic                   request_rise;
  logic                   start;
  logic [2:0]             element;
  logic [6:0]             address;
  logic                   bus_read;
  logic                   bus_write;
  logic                   marching;
  logic                   descending;
  logic                   direction_turns;
  logic                   address_end;
  logic                   address_done;
  logic                   element_done;
  logic                   march_done;
  logic                   next_read;
  logic                   access_check;
  logic                   access_last;
  logic                   access_expect;
  logic                   capture_clk;
  logic [MACROS*WORD-1:0] read_data;
  logic                   capture_check;
  logic                   capture_last;
  logic                   capture_expect;
  logic [MACROS-1:0]      mismatch;
  logic [MACROS-1:0]      errors;
  logic                   compare_last;
  logic                   update_last;

  // Request from the test clock
  ebe_sync u_request_sync (
    .clk (clk),
    .d   (bist_request),
    .q   (request_sync)
  );

  // Take rising edges only. The history resets to 1 so that a request
  // still high after a core reset is not taken a second time.
  always_ff @(posedge clk) begin
    if (rst)
      request_last <= 1'b1;
    else
      request_last <= request_sync;
  end

  assign request_rise = request_sync & ~request_last;
  assign start = pending & grant & ~running;

  // Pending request
  always_ff @(posedge clk) begin
    if (rst)
      pending <= 1'b0;
    else if (request_rise)
      pending <= 1'b1;
    else if (start)
      pending <= 1'b0;
  end

  // March element decode
  assign marching = bus_read | bus_write;
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign direction_turns = (element == 3'd2) || (element == 3'd4);
  assign address_end = descending ? (address == 7'd0) : (address == 7'd127);
  assign address_done = bus_write | (element == LAST_ELEMENT);
  assign element_done = address_done & address_end;
  assign march_done = element_done & (element == LAST_ELEMENT);
  assign next_read = element_done | (element != 3'd0);

  // Operation on the bus
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_read <= 1'b0;
      bus_write <= 1'b0;
    end else if (start) begin
      bus_read <= 1'b0;
      bus_write <= 1'b1;
    end else if (marching) begin
      if (march_done) begin
        bus_read <= 1'b0;
        bus_write <= 1'b0;
      end else if (!address_done) begin
        bus_read <= 1'b0;
        bus_write <= 1'b1;
      end else begin
        bus_read <= next_read;
        bus_write <= ~next_read;
      end
    end
  end

  // Element and address. Both directions wrap through the 7-bit address, so
  // only a change of direction keeps the address for the next element.
  always_ff @(posedge clk) begin
    if (start) begin
      element <= 3'd0;
      address <= 7'd0;
    end else if (marching && address_done) begin
      if (element_done)
        element <= element + 3'd1;
      if (!(element_done && direction_turns))
        address <= descending ? address - 7'd1 : address + 7'd1;
    end
  end

  // Shared macro buses, written value follows the element
  assign sp_ce = marching;
  assign sp_we = bus_write;
  assign sp_addr = address;
  assign sp_wd = {WORD{element[0]}};
  assign tp_ren = bus_read;
  assign tp_raddr = address;
  assign tp_wen = bus_write;
  assign tp_waddr = address;
  assign tp_wd = {WORD{element[0]}};

  // Check and end markers
  always_ff @(posedge clk) begin
    if (rst) begin
      access_check <= 1'b0;
      access_last <= 1'b0;
      capture_check <= 1'b0;
      capture_last <= 1'b0;
      compare_last <= 1'b0;
      update_last <= 1'b0;
    end else begin
      access_check <= bus_read;
      access_last <= marching & march_done;
      capture_check <= access_check;
      capture_last <= access_last;
      compare_last <= capture_last;
      update_last <= compare_last;
    end
  end

  // Expected read value
  always_ff @(posedge clk) begin
    access_expect <= ~element[0];
    capture_expect <= access_expect;
  end

  // Capture read data
  ebe_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (access_check),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= {tp_rd, sp_rd};
  end

  // Compare words
  always_comb begin
    for (int k = 0; k < MACROS; k++) begin
      if (capture_expect)
        mismatch[k] = ~&read_data[k*WORD +: WORD];
      else
        mismatch[k] = |read_data[k*WORD +: WORD];
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      errors <= '0;
    else if (capture_check)
      errors <= errors | mismatch;
  end

  // Run state and result
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done <= 1'b0;
      fail_map <= '1;
    end else begin
      if (start) begin
        running <= 1'b1;
        done <= 1'b0;
        fail_map <= '1;
      end
      if (compare_last)
        fail_map <= errors;
      if (update_last) begin
        running <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Bus invariants
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(bus_read && bus_write));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) marching |-> running);

endmodule
