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
  output logic [11:0]        sp_select,
  output logic [11:0]        sp_ce,
  output logic [11:0]        sp_we,
  output logic [12*7-1:0]    sp_addr,
  output logic [12*64-1:0]   sp_wd,
  input  logic [12*64-1:0]   sp_rd,
  output logic [7:0]         tp_select,
  output logic [7:0]         tp_ren,
  output logic [8*7-1:0]     tp_raddr,
  output logic [7:0]         tp_wen,
  output logic [8*7-1:0]     tp_waddr,
  output logic [8*64-1:0]    tp_wd,
  input  logic [8*64-1:0]    tp_rd
);

  localparam int LINE_MACROS = 12;
  localparam int DISTANCE_MACROS = 8;
  localparam int MACROS = LINE_MACROS + DISTANCE_MACROS;
  localparam int WORD = 64;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                       request_sync;
  logic                       request_last;
  logic                       request_rise;
  logic                       start;
  logic                       plan_read;
  logic                       plan_write;
  logic [2:0]                 plan_element;
  logic [6:0]                 plan_address;
  logic                       plan_marching;
  logic                       descending;
  logic                       direction_turns;
  logic                       address_end;
  logic                       address_done;
  logic                       element_done;
  logic                       march_done;
  logic                       read_follows;
  logic                       read_next;
  logic                       write_next;
  logic [2:0]                 element_next;
  logic [6:0]                 address_next;
  logic [6:0]                 spread_address;
  logic                       spread_value;
  logic                       issue_write;
  logic                       run_next;
  logic                       bus_read;
  logic                       bus_write;
  logic                       bus_value;
  logic                       marching;
  logic [LINE_MACROS-1:0]     line_data;
  logic [6:0]                 line_address [LINE_MACROS];
  logic [DISTANCE_MACROS-1:0] distance_data;
  logic [6:0]                 distance_address [DISTANCE_MACROS];
  logic                       access_check;
  logic                       access_last;
  logic                       access_expect;
  logic                       capture_clk;
  logic [MACROS*WORD-1:0]     read_data;
  logic                       capture_check;
  logic                       capture_last;
  logic                       capture_expect;
  logic [MACROS-1:0]          mismatch;
  logic [MACROS-1:0]          errors;
  logic                       compare_last;
  logic                       update_last;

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
  assign plan_marching = plan_read | plan_write;
  assign descending = (plan_element == 3'd3) || (plan_element == 3'd4);
  assign direction_turns = (plan_element == 3'd2) || (plan_element == 3'd4);
  assign address_end = descending ? (plan_address == 7'd0) : (plan_address == 7'd127);
  assign address_done = plan_write | (plan_element == LAST_ELEMENT);
  assign element_done = address_done & address_end;
  assign march_done = element_done & (plan_element == LAST_ELEMENT);
  assign read_follows = element_done | (plan_element != 3'd0);

  // Next planned operation. The plan runs one operation ahead of the macros,
  // so start plans the second operation (w0 at address 1).
  always_comb begin
    read_next = 1'b0;
    write_next = 1'b0;
    if (start) begin
      write_next = 1'b1;
    end else if (plan_marching && !march_done) begin
      if (!address_done) begin
        write_next = 1'b1;
      end else begin
        read_next = read_follows;
        write_next = ~read_follows;
      end
    end
  end

  // Next element and address. Both directions wrap through the 7-bit
  // address, so only a change of direction keeps the address for the next
  // element. Between runs the plan rests at address 0 with an even element
  // (0 after reset, 6 after a march), which are the address and written
  // value of the first operation.
  always_comb begin
    element_next = plan_element;
    address_next = plan_address;
    if (start) begin
      element_next = 3'd0;
      address_next = 7'd1;
    end else if (plan_marching && address_done) begin
      if (element_done)
        element_next = plan_element + 3'd1;
      if (!(element_done && direction_turns))
        address_next = descending ? plan_address - 7'd1 : plan_address + 7'd1;
    end
  end

  assign run_next = start | (running & ~update_last);

  // Plan registers
  always_ff @(posedge clk) begin
    if (rst) begin
      plan_read <= 1'b0;
      plan_write <= 1'b0;
      plan_element <= 3'd0;
      plan_address <= 7'd0;
    end else begin
      plan_read <= read_next;
      plan_write <= write_next;
      plan_element <= element_next;
      plan_address <= address_next;
    end
  end

  // Plan address and value again, for the macro copies alone, so that the
  // march logic keeps light loads
  always_ff @(posedge clk) begin
    if (rst) begin
      spread_address <= 7'd0;
      spread_value <= 1'b0;
    end else begin
      spread_address <= address_next;
      spread_value <= element_next[0];
    end
  end

  // Every macro takes its select and BIST bus from registers of its own,
  // loaded from the plan registers, so that no register drives more than
  // one wrapper and no logic sits ahead of the copies. Synthesis must keep
  // these equal registers.
  assign issue_write = plan_write | start;

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_read <= 1'b0;
      bus_write <= 1'b0;
      sp_select <= '0;
      sp_ce <= '0;
      sp_we <= '0;
      tp_select <= '0;
      tp_ren <= '0;
      tp_wen <= '0;
    end else begin
      bus_read <= plan_read;
      bus_write <= issue_write;
      sp_select <= {LINE_MACROS{run_next}};
      sp_ce <= {LINE_MACROS{plan_read | issue_write}};
      sp_we <= {LINE_MACROS{issue_write}};
      tp_select <= {DISTANCE_MACROS{run_next}};
      tp_ren <= {DISTANCE_MACROS{plan_read}};
      tp_wen <= {DISTANCE_MACROS{issue_write}};
    end
  end

  always_ff @(posedge clk) begin
    bus_value <= spread_value;
    for (int k = 0; k < LINE_MACROS; k++) begin
      line_address[k] <= spread_address;
      line_data[k] <= spread_value;
    end
    for (int k = 0; k < DISTANCE_MACROS; k++) begin
      distance_address[k] <= spread_address;
      distance_data[k] <= spread_value;
    end
  end

  // Macro buses, written value follows the element
  always_comb begin
    for (int k = 0; k < LINE_MACROS; k++) begin
      sp_addr[7*k +: 7] = line_address[k];
      sp_wd[WORD*k +: WORD] = {WORD{line_data[k]}};
    end
    for (int k = 0; k < DISTANCE_MACROS; k++) begin
      tp_raddr[7*k +: 7] = distance_address[k];
      tp_waddr[7*k +: 7] = distance_address[k];
      tp_wd[WORD*k +: WORD] = {WORD{distance_data[k]}};
    end
  end

  // Check and end markers
  assign marching = bus_read | bus_write;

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
      access_last <= marching & ~plan_marching;
      capture_check <= access_check;
      capture_last <= access_last;
      compare_last <= capture_last;
      update_last <= compare_last;
    end
  end

  // Expected read value
  always_ff @(posedge clk) begin
    access_expect <= ~bus_value;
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
      running <= run_next;
      if (start) begin
        done <= 1'b0;
        fail_map <= '1;
      end
      if (compare_last)
        fail_map <= errors;
      if (update_last)
        done <= 1'b1;
    end
  end

  // The reset pin can read high for a cycle at power-up before it falls, so
  // rst drops to 0 while every register is still unknown. Checks therefore
  // run only where rst is 0 on both sides of the edge.

  // Bus invariants
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $sampled(rst) !== 1'b0)
    !(plan_read && plan_write));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $sampled(rst) !== 1'b0)
    !(bus_read && bus_write));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $sampled(rst) !== 1'b0)
    (plan_marching || marching) |-> running);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $sampled(rst) !== 1'b0)
    start |-> !plan_marching && !spread_value && spread_address == 7'd0);

  // Copies equal to the operation at the macros
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $sampled(rst) !== 1'b0)
    sp_select == {LINE_MACROS{running}} && tp_select == {DISTANCE_MACROS{running}});
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $sampled(rst) !== 1'b0)
    sp_ce == {LINE_MACROS{marching}} && sp_we == {LINE_MACROS{bus_write}}
    && tp_ren == {DISTANCE_MACROS{bus_read}} && tp_wen == {DISTANCE_MACROS{bus_write}});
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $sampled(rst) !== 1'b0)
    marching |-> sp_addr == {LINE_MACROS{line_address[0]}} && tp_raddr == {DISTANCE_MACROS{line_address[0]}}
    && line_data == {LINE_MACROS{bus_value}} && distance_data == {DISTANCE_MACROS{bus_value}});

endmodule
