// Packet front end

module ebe_front #(
  parameter int LANES = 32
) (
  input  logic              clk,
  input  logic              port_rst,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              advance,

  // input stream
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [63:0]       in_data,
  input  logic              in_cfg,
  input  logic              in_sof,
  input  logic              in_eof,

  // word for the window
  output logic              word_valid,
  output logic [63:0]       word_data,
  output logic [6:0]        word_index,
  output logic [3:0]        row_age,
  output logic              word_flush,
  output logic              row_last,
  input  logic              pipe_busy,

  // status beat for the framer
  output logic              status_valid,
  output logic [127:0]      status_data,
  input  logic              status_full,

  // active configuration
  output logic [32*5-1:0]   bias_table,
  output logic [4:0]        off_x,
  output logic [4:0]        off_y,
  output logic [15*7-1:0]   thresholds,

  // memory BIST
  input  logic              bist_pending,
  input  logic              bist_running,
  output logic              bist_grant
);

  localparam int SLOTS = 64 / LANES;
  localparam int WAIT_BITS = (SLOTS > 2) ? $clog2(SLOTS) : 1;
  localparam logic [WAIT_BITS-1:0] WAIT_RELOAD = WAIT_BITS'(SLOTS - 1);
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;
  localparam logic [2:0] LAST_BACKGROUND_ROW = 3'd5;
  localparam logic [3:0] ROW_AGE_LIMIT = 4'd13;
  localparam int CONFIG_BITS = 32 * 5 + 5 + 5 + 15 * 7;

  typedef enum logic [2:0] {
    IDLE,
    FRAME,
    FILL,
    BACKGROUND,
    FLUSH,
    DRAIN,
    GRANT,
    SELF_TEST
  } state_t;

  // default thresholds t_i = 4 i - 2
  function automatic logic [15*7-1:0] threshold_defaults();
    logic [15*7-1:0] result;
    for (int i = 0; i < 15; i++) begin
      result[7*i +: 7] = 7'(4 * (i + 1) - 2);
    end
    return result;
  endfunction

  localparam logic [15*7-1:0] THRESHOLD_DEFAULTS = threshold_defaults();
  localparam logic [CONFIG_BITS-1:0] CONFIG_DEFAULTS = {THRESHOLD_DEFAULTS, 5'd0, 5'd0, 160'd0};

  // input skid buffer

  logic        skid_write;
  logic        skid_read;
  logic [1:0]  skid_valid;
  logic [63:0] skid_data [2];
  logic [1:0]  skid_cfg;
  logic [1:0]  skid_sof;
  logic [1:0]  skid_eof;

  logic        push;
  logic        pop;

  assign push = in_valid & in_ready;

  // The port goes straight into the free entry whenever in_ready is high,
  // so in_valid only reaches the valid bit.
  always_ff @(posedge clk) begin
    if (in_ready) begin
      skid_data[skid_write] <= in_data;
      skid_cfg[skid_write] <= in_cfg;
      skid_sof[skid_write] <= in_sof;
      skid_eof[skid_write] <= in_eof;
    end
  end

  logic [1:0] skid_valid_next;
  logic [1:0] skid_cfg_next;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      skid_valid_next[k] = (skid_valid[k] & ~(pop & (skid_read == 1'(k)))) | (push & (skid_write == 1'(k)));
      skid_cfg_next[k] = (in_ready && skid_write == 1'(k)) ? in_cfg : skid_cfg[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= '0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      skid_write <= skid_write ^ push;
      skid_read <= skid_read ^ pop;
    end
  end

  logic        head_valid;
  logic [63:0] head_data;
  logic        head_cfg;
  logic        head_sof;
  logic        head_eof;

  assign head_valid = skid_valid[skid_read];
  assign head_data = skid_data[skid_read];
  assign head_cfg = skid_cfg[skid_read];
  assign head_sof = skid_sof[skid_read];
  assign head_eof = skid_eof[skid_read];

  // header decode

  logic [3:0]  opcode;
  logic [3:0]  count;
  logic [7:0]  address;
  logic [15:0] tag;
  logic        header_bad;
  logic        range_bad;
  logic        header_ends;
  logic [1:0]  header_result;

  assign opcode = head_data[63:60];
  assign count = head_data[59:56];
  assign address = head_data[55:48];
  assign tag = head_data[15:0];

  always_comb begin
    header_bad = (opcode != 4'd1 && opcode != 4'd2) || (head_data[47:16] != '0) || (opcode == 4'd2 && count != 4'd0);
    range_bad = (count == 4'd0) || ({1'b0, address} + {5'd0, count} > 9'd7);
    header_ends = header_bad || opcode == 4'd2 || count == 4'd0;
    if (header_bad) begin
      header_result = 2'd1;
    end else if (opcode == 4'd1 && range_bad) begin
      header_result = 2'd2;
    end else begin
      header_result = 2'd0;
    end
  end

  // packet in progress

  logic        packet_open;
  logic        packet_write;
  logic [3:0]  packet_left;
  logic [2:0]  packet_pointer;
  logic [3:0]  packet_count;
  logic [15:0] packet_tag;

  // frame and generation state

  state_t      state;
  state_t      state_next;
  logic [6:0]  word_counter;
  logic [3:0]  row_counter;
  logic [2:0]  background_row;
  logic [WAIT_BITS-1:0] wait_count;
  logic [WAIT_BITS-1:0] wait_next;
  logic [2:0]  settle_count;
  logic        drained;

  // status counters

  logic [15:0] frame_count;
  logic [7:0]  malformed_count;
  logic [7:0]  marker_count;

  // word processing at the head

  logic status_room;
  logic config_ends;
  logic config_take;
  logic truncate;
  logic bitmap_head;
  logic slot_free;
  logic frame_start;
  logic discard;
  logic frame_word;
  logic generate_word;
  logic issue;
  logic status_load;
  logic shadow_write;
  logic grant_ready;

  always_comb begin
    status_room = ~(status_valid & status_full);
    config_ends = packet_open ? (packet_left == 4'd1) : header_ends;
    config_take = head_valid & head_cfg & (~config_ends | status_room);
    truncate = head_valid & ~head_cfg & packet_open & status_room;
    bitmap_head = head_valid & ~head_cfg & ~packet_open;
    slot_free = advance & (wait_count == '0);
    frame_start = bitmap_head & (state == IDLE) & head_sof & slot_free;
    discard = bitmap_head & (state == IDLE) & ~head_sof;
    frame_word = bitmap_head & (state == FRAME) & slot_free;
    generate_word = slot_free & (state == FILL || state == BACKGROUND || state == FLUSH);
    issue = frame_start | frame_word | generate_word;
    pop = config_take | frame_start | discard | frame_word;
    status_load = (config_take & config_ends) | truncate;
    // Inside a packet only the count ends it, so the shadow write is formed
    // without the header decode that config_take waits for.
    shadow_write = head_valid & head_cfg & packet_open & packet_write & ((packet_left != 4'd1) | status_room);
    drained = (settle_count == '0) & ~pipe_busy;
    grant_ready = bist_pending & ~in_ready & ~(|skid_valid) & drained;
  end

  // packet parser

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open <= 1'b0;
    end else if (truncate) begin
      packet_open <= 1'b0;
    end else if (config_take) begin
      packet_open <= packet_open ? (packet_left != 4'd1) : ~header_ends;
    end
  end

  always_ff @(posedge clk) begin
    if (config_take) begin
      if (packet_open) begin
        packet_left <= packet_left - 4'd1;
        packet_pointer <= packet_pointer + 3'd1;
      end else begin
        packet_left <= count;
        packet_pointer <= address[2:0];
        packet_write <= (header_result == 2'd0);
        packet_count <= count;
        packet_tag <= tag;
      end
    end
  end

  // status beat

  logic [1:0]  beat_result;
  logic [3:0]  beat_opcode;
  logic [3:0]  beat_count;
  logic [15:0] beat_tag;
  logic [7:0]  malformed_next;

  always_comb begin
    if (truncate) begin
      beat_result = 2'd3;
    end else if (packet_open) begin
      beat_result = packet_write ? 2'd0 : 2'd2;
    end else begin
      beat_result = header_result;
    end
    beat_opcode = packet_open ? 4'd1 : opcode;
    beat_count = packet_open ? packet_count : count;
    beat_tag = packet_open ? packet_tag : tag;
    malformed_next = malformed_count;
    if (beat_result != 2'd0 && malformed_count != 8'hff) begin
      malformed_next = malformed_count + 8'd1;
    end
  end

  logic [15:0] status_tag;
  logic [3:0]  status_opcode;
  logic [3:0]  status_count;
  logic [1:0]  status_result;
  logic [15:0] status_frames;
  logic [7:0]  status_malformed;
  logic [7:0]  status_markers;

  always_ff @(posedge clk) begin
    if (status_load) begin
      status_tag <= beat_tag;
      status_opcode <= beat_opcode;
      status_count <= beat_count;
      status_result <= beat_result;
      status_frames <= frame_count;
      status_malformed <= malformed_next;
      status_markers <= marker_count;
    end
  end

  // the beat waits here while the framer's queue is full
  always_ff @(posedge clk) begin
    if (rst) begin
      status_valid <= 1'b0;
    end else if (status_load) begin
      status_valid <= 1'b1;
    end else if (!status_full) begin
      status_valid <= 1'b0;
    end
  end

  assign status_data = {64'd0, status_markers, status_malformed, status_frames, 6'd0, status_result,
                        status_count, status_opcode, status_tag};

  // frame, background rows, flush, drain and BIST

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (frame_start) begin
          state_next = head_eof ? FILL : FRAME;
        end else if (grant_ready) begin
          state_next = GRANT;
        end
      end
      FRAME: begin
        if (frame_word && head_eof) begin
          state_next = (word_counter == 7'd127) ? BACKGROUND : FILL;
        end
      end
      FILL: begin
        if (generate_word && word_counter == 7'd127) begin
          state_next = BACKGROUND;
        end
      end
      BACKGROUND: begin
        if (generate_word && word_counter == 7'd127 && background_row == LAST_BACKGROUND_ROW) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if (generate_word) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drained) begin
          state_next = IDLE;
        end
      end
      GRANT: begin
        if (bist_running) begin
          state_next = SELF_TEST;
        end
      end
      SELF_TEST: begin
        if (!bist_running) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      bist_grant <= 1'b0;
    end else begin
      state <= state_next;
      bist_grant <= (state_next == GRANT);
    end
  end

  // word and row counters, zero between frames

  always_ff @(posedge clk) begin
    if (rst) begin
      word_counter <= '0;
      row_counter <= '0;
      background_row <= '0;
    end else if (issue) begin
      if (state == FLUSH) begin
        word_counter <= '0;
        row_counter <= '0;
        background_row <= '0;
      end else begin
        word_counter <= word_counter + 7'd1;
        if (word_counter == 7'd127) begin
          if (row_counter != ROW_AGE_LIMIT) begin
            row_counter <= row_counter + 4'd1;
          end
          if (state == BACKGROUND) begin
            background_row <= background_row + 3'd1;
          end
        end
      end
    end
  end

  // issue spacing and drain settling, in advancing cycles

  always_comb begin
    wait_next = wait_count;
    if (issue) begin
      wait_next = WAIT_RELOAD;
    end else if (advance && wait_count != '0) begin
      wait_next = wait_count - 1'b1;
    end
  end

  // The window's busy flag rises one advancing cycle after it takes a word,
  // so pipe_busy is trusted only after a few advancing cycles without issue.
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
      settle_count <= '0;
    end else begin
      wait_count <= wait_next;
      if (issue) begin
        settle_count <= SETTLE_CYCLES;
      end else if (advance && settle_count != '0) begin
        settle_count <= settle_count - 3'd1;
      end
    end
  end

  // word register for the window

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else if (advance) begin
      word_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      word_data <= (state == FRAME || state == IDLE) ? head_data : 64'd0;
      word_index <= word_counter;
      row_age <= row_counter;
      word_flush <= (state == FLUSH);
      row_last <= (state == BACKGROUND) && (background_row == LAST_BACKGROUND_ROW);
    end
  end

  // status counters

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= '0;
      malformed_count <= '0;
      marker_count <= '0;
    end else begin
      if ((frame_start || frame_word) && head_eof) begin
        frame_count <= frame_count + 16'd1;
      end
      if (status_load) begin
        malformed_count <= malformed_next;
      end
      if (frame_word && head_sof && marker_count != 8'hff) begin
        marker_count <= marker_count + 8'd1;
      end
    end
  end

  // A word is taken only when the skid buffer holds no bitmap word, so that
  // each bitmap word reaches the window in the cycle after its transfer.
  logic ready_next;
  logic wait_long;

  if (SLOTS > 2) begin : g_wait_long
    assign wait_long = (wait_next > WAIT_BITS'(1));
  end else begin : g_wait_short
    assign wait_long = 1'b0;
  end

  always_comb begin
    ready_next = ~port_rst & ~rst;
    if (!(state_next == FRAME || (state_next == IDLE && !bist_pending))) begin
      ready_next = 1'b0;
    end
    if (&skid_valid_next) begin
      ready_next = 1'b0;
    end
    if (|(skid_valid_next & ~skid_cfg_next)) begin
      ready_next = 1'b0;
    end
    if (wait_long) begin
      ready_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    in_ready <= ready_next;
  end

  // shadow configuration, a clock gate for each register address

  logic [CONFIG_BITS-1:0] shadow;
  logic [6:0]             shadow_clk;

  for (genvar a = 0; a < 7; a++) begin : g_shadow_gate
    ebe_clock_gate u_clock_gate (
      .clk(clk),
      .enable(rst | (shadow_write & (packet_pointer == 3'(a)))),
      .test_enable(scan_en),
      .gated_clk(shadow_clk[a])
    );
  end

  // bias table entries 8 a + k
  for (genvar a = 0; a < 4; a++) begin : g_shadow_bias
    logic [39:0] value;

    always_ff @(posedge shadow_clk[a]) begin
      for (int k = 0; k < 8; k++) begin
        value[5*k +: 5] <= rst ? 5'd0 : head_data[8*k +: 5];
      end
    end

    assign shadow[40*a +: 40] = value;
  end

  // offsets
  logic [9:0] shadow_offsets;

  always_ff @(posedge shadow_clk[4]) begin
    shadow_offsets <= rst ? 10'd0 : {head_data[12:8], head_data[4:0]};
  end

  assign shadow[169:160] = shadow_offsets;

  // thresholds t_1 to t_8, then t_9 to t_15
  for (genvar a = 5; a < 7; a++) begin : g_shadow_threshold
    localparam int ENTRIES = (a == 5) ? 8 : 7;
    localparam int BASE = (a == 5) ? 0 : 56;

    logic [7*ENTRIES-1:0] value;

    always_ff @(posedge shadow_clk[a]) begin
      for (int k = 0; k < ENTRIES; k++) begin
        value[7*k +: 7] <= rst ? THRESHOLD_DEFAULTS[BASE + 7*k +: 7] : head_data[8*k +: 7];
      end
    end

    assign shadow[170 + BASE +: 7*ENTRIES] = value;
  end

  // active configuration, loaded with the first word of a frame

  logic                   active_clk;
  logic [CONFIG_BITS-1:0] active;

  ebe_clock_gate u_active_gate (
    .clk(clk),
    .enable(rst | frame_start),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    active <= rst ? CONFIG_DEFAULTS : shadow;
  end

  assign bias_table = active[159:0];
  assign off_x = active[164:160];
  assign off_y = active[169:165];
  assign thresholds = active[274:170];

  // invariants
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $sampled(rst) !== 1'b0)
    !(push && skid_valid[skid_write]));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $sampled(rst) !== 1'b0)
    frame_start |-> (word_counter == '0 && row_counter == '0));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $sampled(rst) !== 1'b0)
    shadow_write |-> packet_pointer != 3'd7);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || $sampled(rst) !== 1'b0)
    bitmap_head |-> (state == IDLE || state == FRAME));

endmodule
