// Edge-shift bias engine

module ebe #(
  parameter int LANES = 32
) (
  input  logic          clk,
  input  logic          rst_n,

  // bitmap and configuration words
  input  logic          in_valid,
  output logic          in_ready,
  input  logic [63:0]   in_data,
  input  logic          in_cfg,
  input  logic          in_sof,
  input  logic          in_eof,

  // gray and status beats
  output logic          out_valid,
  input  logic          out_ready,
  output logic [127:0]  out_data,
  output logic          out_status,
  output logic          out_sol,
  output logic          out_eol,
  output logic          out_sof,
  output logic          out_eof,

  // test access port
  input  logic          tck,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,
  input  logic          trst_n,

  // scan
  input  logic          test_mode,
  input  logic          scan_en,
  // The chain inputs are connected when the chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out
);

  localparam int GROUPS = LANES / 8;
  localparam int SLOTS = 64 / LANES;
  localparam int SPAN = LANES + 12;
  localparam int LANE_STAGES = 4;

  assign scan_out = '0;

  // core clock, tck in test mode

  logic core_clk;

  ebe_clock_mux u_clock_mux (
    .clk_func(clk),
    .clk_test(tck),
    .select(test_mode),
    .clk_out(core_clk)
  );

  // resets

  logic rst_n_sync;
  logic port_rst;
  logic rst;

  ebe_reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(rst_n_sync)
  );

  assign port_rst = ~rst_n_sync;

  // delay the core reset so the ports close first
  always_ff @(posedge core_clk) begin
    rst <= port_rst;
  end

  // pipeline enable

  logic stall;
  logic advance;

  assign advance = ~stall;

  // front end

  logic                word_valid;
  logic [63:0]         word_data;
  logic [6:0]          word_index;
  logic [3:0]          row_age;
  logic                word_flush;
  logic                row_last;
  logic                pipe_busy;
  logic                status_valid;
  logic [127:0]        status_data;
  logic                status_full;
  logic [32*5-1:0]     bias_table;
  logic [4:0]          off_x;
  logic [4:0]          off_y;
  logic [15*7-1:0]     thresholds;
  logic                bist_pending;
  logic                bist_running;
  logic                bist_grant;

  ebe_front #(
    .LANES(LANES)
  ) u_front (
    .clk(core_clk),
    .port_rst(port_rst),
    .rst(rst),
    .scan_en(scan_en),
    .advance(advance),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_cfg(in_cfg),
    .in_sof(in_sof),
    .in_eof(in_eof),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_index(word_index),
    .row_age(row_age),
    .word_flush(word_flush),
    .row_last(row_last),
    .pipe_busy(pipe_busy),
    .status_valid(status_valid),
    .status_data(status_data),
    .status_full(status_full),
    .bias_table(bias_table),
    .off_x(off_x),
    .off_y(off_y),
    .thresholds(thresholds),
    .bist_pending(bist_pending),
    .bist_running(bist_running),
    .bist_grant(bist_grant)
  );

  // memory BIST buses

  logic [11:0]         sp_select;
  logic [11:0]         sp_ce;
  logic [11:0]         sp_we;
  logic [12*7-1:0]     sp_addr;
  logic [12*64-1:0]    sp_wd;
  logic [12*64-1:0]    sp_rd;
  logic [7:0]          tp_select;
  logic [7:0]          tp_ren;
  logic [8*7-1:0]      tp_raddr;
  logic [7:0]          tp_wen;
  logic [8*7-1:0]      tp_waddr;
  logic [8*64-1:0]     tp_wd;
  logic [8*64-1:0]     tp_rd;

  // line window

  logic                read_valid;
  logic [6:0]          read_address;
  logic [SLOTS-1:0]    read_bank;
  logic                read_first;
  logic [13*SPAN-1:0]  slot_window;
  logic                slot_valid;
  logic [7:0]          slot_beat;
  // constant low at 32 lanes
  /* verilator lint_off UNUSEDSIGNAL */
  logic                slot_half;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                slot_sol;
  logic                slot_eol;
  logic                slot_sof;
  logic                slot_eof;
  logic                window_busy;

  ebe_window #(
    .LANES(LANES)
  ) u_window (
    .clk(core_clk),
    .rst(rst),
    .advance(advance),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_index(word_index),
    .row_age(row_age),
    .word_flush(word_flush),
    .row_last(row_last),
    .read_valid(read_valid),
    .read_address(read_address),
    .read_bank(read_bank),
    .read_first(read_first),
    .slot_window(slot_window),
    .slot_valid(slot_valid),
    .slot_beat(slot_beat),
    .slot_half(slot_half),
    .slot_sol(slot_sol),
    .slot_eol(slot_eol),
    .slot_sof(slot_sof),
    .slot_eof(slot_eof),
    .busy(window_busy),
    .bist_en(sp_select),
    .bist_ce(sp_ce),
    .bist_we(sp_we),
    .bist_addr(sp_addr),
    .bist_wd(sp_wd),
    .bist_rd(sp_rd)
  );

  // distance row

  logic [LANES*8-1:0]  r_prev;
  logic [LANES*8-1:0]  r_new;

  ebe_distance_row #(
    .LANES(LANES)
  ) u_distance_row (
    .clk(core_clk),
    .rst(rst),
    .advance(advance),
    .read_valid(read_valid),
    .read_address(read_address),
    .read_bank(read_bank),
    .read_first(read_first),
    .r_prev(r_prev),
    .r_new(r_new),
    .bist_en(tp_select),
    .bist_ren(tp_ren),
    .bist_raddr(tp_raddr),
    .bist_wen(tp_wen),
    .bist_waddr(tp_waddr),
    .bist_wd(tp_wd),
    .bist_rd(tp_rd)
  );

  // lane groups, each on its own gated clock

  logic [LANES*4-1:0]  slot_gray;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic group_clk;

    ebe_clock_gate u_clock_gate (
      .clk(core_clk),
      .enable(advance),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    for (genvar k = 0; k < 8; k++) begin : g_lane
      localparam int LANE = 8 * g + k;

      logic [168:0] win;
      logic         c;
      logic [2:0]   width;
      logic [2:0]   edge_class;
      logic         nx_neg;
      logic         ny_neg;
      logic         edge_x;
      logic         edge_y;

      // select 13 columns of every spine row
      for (genvar r = 0; r < 13; r++) begin : g_row
        assign win[13*r +: 13] = slot_window[r*SPAN + LANE +: 13];
      end

      ebe_distance_lane u_distance_lane (
        .clk(group_clk),
        .win(win),
        .r_prev(r_prev[8*LANE +: 8]),
        .c(c),
        .width(width),
        .edge_class(edge_class),
        .nx_neg(nx_neg),
        .ny_neg(ny_neg),
        .edge_x(edge_x),
        .edge_y(edge_y),
        .r_new(r_new[8*LANE +: 8])
      );

      ebe_bias_lane u_bias_lane (
        .clk(group_clk),
        .c(c),
        .width(width),
        .edge_class(edge_class),
        .nx_neg(nx_neg),
        .ny_neg(ny_neg),
        .edge_x(edge_x),
        .edge_y(edge_y),
        .bias_table(bias_table),
        .off_x(off_x),
        .off_y(off_y),
        .thresholds(thresholds),
        .gray(slot_gray[4*LANE +: 4])
      );
    end
  end

  // slot control alongside the lanes

  logic [LANE_STAGES-1:0] delay_valid;
  logic [7:0]             delay_beat [LANE_STAGES];
  logic [LANE_STAGES-1:0] delay_sol;
  logic [LANE_STAGES-1:0] delay_eol;
  logic [LANE_STAGES-1:0] delay_sof;
  logic [LANE_STAGES-1:0] delay_eof;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else if (advance) begin
      delay_valid <= {delay_valid[LANE_STAGES-2:0], slot_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      delay_beat[0] <= slot_beat;
      for (int d = 1; d < LANE_STAGES; d++) begin
        delay_beat[d] <= delay_beat[d-1];
      end
      delay_sol <= {delay_sol[LANE_STAGES-2:0], slot_sol};
      delay_eol <= {delay_eol[LANE_STAGES-2:0], slot_eol};
      delay_sof <= {delay_sof[LANE_STAGES-2:0], slot_sof};
      delay_eof <= {delay_eof[LANE_STAGES-2:0], slot_eof};
    end
  end

  logic framer_half;

  if (LANES == 16) begin : g_half
    logic [LANE_STAGES-1:0] delay_half;

    always_ff @(posedge core_clk) begin
      if (advance) begin
        delay_half <= {delay_half[LANE_STAGES-2:0], slot_half};
      end
    end

    assign framer_half = delay_half[LANE_STAGES-1];
  end else begin : g_whole
    assign framer_half = 1'b0;
  end

  assign pipe_busy = window_busy | (|delay_valid);

  // output framer

  ebe_framer #(
    .LANES(LANES)
  ) u_framer (
    .clk(core_clk),
    .port_rst(port_rst),
    .rst(rst),
    .slot_valid(delay_valid[LANE_STAGES-1]),
    .slot_beat(delay_beat[LANE_STAGES-1]),
    .slot_half(framer_half),
    .slot_sol(delay_sol[LANE_STAGES-1]),
    .slot_eol(delay_eol[LANE_STAGES-1]),
    .slot_sof(delay_sof[LANE_STAGES-1]),
    .slot_eof(delay_eof[LANE_STAGES-1]),
    .slot_gray(slot_gray),
    .status_valid(status_valid),
    .status_data(status_data),
    .status_full(status_full),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_status(out_status),
    .out_sol(out_sol),
    .out_eol(out_eol),
    .out_sof(out_sof),
    .out_eof(out_eof),
    .stall(stall)
  );

  // memory BIST and test access port

  logic                bist_request;
  logic                bist_done;
  logic [19:0]         fail_map;

  ebe_mbist u_mbist (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .bist_request(bist_request),
    .grant(bist_grant),
    .pending(bist_pending),
    .running(bist_running),
    .done(bist_done),
    .fail_map(fail_map),
    .sp_select(sp_select),
    .sp_ce(sp_ce),
    .sp_we(sp_we),
    .sp_addr(sp_addr),
    .sp_wd(sp_wd),
    .sp_rd(sp_rd),
    .tp_select(tp_select),
    .tp_ren(tp_ren),
    .tp_raddr(tp_raddr),
    .tp_wen(tp_wen),
    .tp_waddr(tp_waddr),
    .tp_wd(tp_wd),
    .tp_rd(tp_rd)
  );

  ebe_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .bist_request(bist_request),
    .done(bist_done),
    .fail_map(fail_map)
  );

endmodule
