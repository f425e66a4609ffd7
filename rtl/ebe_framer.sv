// Output framer

module ebe_framer #(
  parameter int LANES = 32
) (
  input  logic              clk,
  input  logic              port_rst,
  input  logic              rst,

  // slot from the bias lanes
  input  logic              slot_valid,
  input  logic [7:0]        slot_beat,
  input  logic              slot_half,
  input  logic              slot_sol,
  input  logic              slot_eol,
  input  logic              slot_sof,
  input  logic              slot_eof,
  input  logic [LANES*4-1:0] slot_gray,
  output logic              stall,

  // status beat from the front end
  input  logic              status_valid,
  input  logic [127:0]      status_data,
  output logic              status_full,

  // output stream
  output logic              out_valid,
  input  logic              out_ready,
  output logic [127:0]      out_data,
  output logic              out_status,
  output logic              out_sol,
  output logic              out_eol,
  output logic              out_sof,
  output logic              out_eof
);

  localparam int SKID_DEPTH = 2;
  localparam int STATUS_DEPTH = 3;

  // beat assembly

  logic         slot_take;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic [3:0]   beat_markers;

  assign slot_take = slot_valid & ~stall;

  if (LANES == 16) begin : g_halves
    logic [63:0] first_data;
    logic [3:0]  first_markers;

    always_ff @(posedge clk) begin
      if (slot_take && !slot_half) begin
        first_data <= slot_gray;
        first_markers <= {slot_sol, slot_eol, slot_sof, slot_eof};
      end
    end

    assign beat_ready = slot_take & slot_half;
    assign beat_data = {slot_gray, first_data};
    assign beat_markers = first_markers | {slot_sol, slot_eol, slot_sof, slot_eof};
  end else begin : g_whole
    assign beat_ready = slot_take;
    assign beat_data = slot_gray;
    assign beat_markers = {slot_sol, slot_eol, slot_sof, slot_eof};

    assert property (@(posedge clk) disable iff (rst !== 1'b0 || $sampled(rst) !== 1'b0)
      slot_valid |-> !slot_half);
  end

  // skid buffer for the beats in flight when the stall rises

  logic         skid_write;
  logic         skid_read;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic [1:0]   skid_count_hold;
  logic [1:0]   skid_count_load;
  logic [127:0] skid_data [SKID_DEPTH];
  logic [3:0]   skid_markers [SKID_DEPTH];

  logic         skid_empty;
  logic         output_load;
  logic         skid_push;
  logic         skid_pop;
  logic         skid_drain;
  logic         stall_hold;

  assign skid_empty = (skid_count == 2'd0);

  // out_ready selects hold on the output register and decides the skid push
  assign output_load = ~out_valid | out_ready;
  assign skid_pop = output_load & ~skid_empty;
  assign skid_push = beat_ready & ~(output_load & skid_empty);

  // A beat is written into the free entry whenever one arrives; only the
  // count decides whether it was kept.
  always_ff @(posedge clk) begin
    if (beat_ready) begin
      skid_data[skid_write] <= beat_data;
      skid_markers[skid_write] <= beat_markers;
    end
  end

  // Form the next count for a held and for a loaded output register from
  // registers alone, so that out_ready drives only the final select.
  assign skid_count_hold = skid_count + 2'(beat_ready);
  assign skid_drain = ~skid_empty & ~beat_ready;
  assign skid_count_load = skid_count - 2'(skid_drain);
  assign skid_count_next = output_load ? skid_count_load : skid_count_hold;
  assign stall_hold = (skid_count_hold == 2'(SKID_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      stall <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_write <= skid_write ^ skid_push;
      skid_read <= skid_read ^ skid_pop;
      // A full skid buffer gets no beat, so a load always clears the stall.
      stall <= stall_hold & ~output_load;
    end
  end

  // status queue

  logic        status_take;
  logic        status_due;
  logic        status_pop;
  logic [1:0]  status_write;
  logic [1:0]  status_read;
  logic [1:0]  status_count;
  logic [1:0]  status_count_next;
  logic [1:0]  status_count_hold;
  logic        status_full_hold;
  logic [63:0] status_queue [STATUS_DEPTH];
  logic [63:0] status_head;

  assign status_take = status_valid & ~status_full;

  // status leaves only when no pixel beat is ready
  assign status_due = skid_empty & ~beat_ready & (status_count != 2'd0);
  assign status_pop = output_load & status_due;

  // Decode the pointers entry by entry, because a two-bit index could reach
  // a fourth entry that does not exist.
  always_ff @(posedge clk) begin
    for (int k = 0; k < STATUS_DEPTH; k++) begin
      if (status_take && status_write == 2'(k)) begin
        status_queue[k] <= status_data[63:0];
      end
    end
  end

  always_comb begin
    status_head = status_queue[0];
    for (int k = 1; k < STATUS_DEPTH; k++) begin
      if (status_read == 2'(k)) begin
        status_head = status_queue[k];
      end
    end
  end

  // count and full flag before the pop, which comes late from out_ready
  assign status_count_hold = status_count + 2'(status_take);
  assign status_count_next = status_count_hold - 2'(status_pop);
  assign status_full_hold = (status_count_hold == 2'(STATUS_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      status_count <= '0;
      status_write <= '0;
      status_read <= '0;
      status_full <= 1'b0;
    end else begin
      status_count <= status_count_next;
      if (status_take) begin
        status_write <= (status_write == 2'(STATUS_DEPTH - 1)) ? 2'd0 : status_write + 2'd1;
      end
      if (status_pop) begin
        status_read <= (status_read == 2'(STATUS_DEPTH - 1)) ? 2'd0 : status_read + 2'd1;
      end
      status_full <= status_full_hold & ~status_pop;
    end
  end

  // output register

  // A copy of out_valid forms the hold select of the data bits, so that
  // out_ready reaches the control registers through a small net of its own.
  logic data_valid;
  logic data_load;

  assign data_load = ~data_valid | out_ready;

  always_ff @(posedge clk) begin
    if (data_load) begin
      if (!skid_empty) begin
        out_data <= skid_data[skid_read];
      end else if (beat_ready) begin
        out_data <= beat_data;
      end else begin
        out_data <= {64'd0, status_head};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_status <= 1'b0;
      {out_sol, out_eol, out_sof, out_eof} <= '0;
    end else if (output_load) begin
      out_status <= status_due;
      if (!skid_empty) begin
        {out_sol, out_eol, out_sof, out_eof} <= skid_markers[skid_read];
      end else if (beat_ready) begin
        {out_sol, out_eol, out_sof, out_eof} <= beat_markers;
      end else begin
        {out_sol, out_eol, out_sof, out_eof} <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      out_valid <= 1'b0;
      data_valid <= 1'b0;
    end else if (output_load) begin
      out_valid <= ~skid_empty | beat_ready | (status_count != 2'd0);
      data_valid <= ~skid_empty | beat_ready | (status_count != 2'd0);
    end
  end

  // invariants
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $sampled(rst) !== 1'b0)
    data_valid == out_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $sampled(rst) !== 1'b0)
    stall == (skid_count == 2'(SKID_DEPTH)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $sampled(rst) !== 1'b0)
    status_full == (status_count == 2'(STATUS_DEPTH)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $sampled(rst) !== 1'b0)
    !(skid_push && !skid_pop && skid_count == 2'(SKID_DEPTH)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $sampled(rst) !== 1'b0)
    !(status_take && !status_pop && status_count == 2'(STATUS_DEPTH)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $sampled(rst) !== 1'b0)
    status_write < 2'(STATUS_DEPTH) && status_read < 2'(STATUS_DEPTH));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $sampled(rst) !== 1'b0)
    status_valid |-> status_data[127:64] == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $sampled(rst) !== 1'b0)
    (slot_valid && slot_sol) |-> slot_beat == 8'd0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $sampled(rst) !== 1'b0)
    (slot_valid && slot_eol) |-> slot_beat == 8'd255);

endmodule
