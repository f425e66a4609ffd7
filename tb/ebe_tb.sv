// Edge-shift bias engine testbench
`timescale 1ns/1ps

module ebe_tb;

  // Lane count of the design's default configuration
  localparam int LANES = 32;
  localparam int WORD_CYCLES = 64 / LANES;
  localparam int BEAT_PIXELS = 32;
  localparam int ROW_WORDS = 128;
  localparam int ROW_BEATS = 256;
  localparam int LATENCY_LIMIT = 20;

  localparam int MAX_WORDS = 8192;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_STATUS = 1024;
  localparam int MAX_ERRORS = 20;
  localparam int STALL_LIMIT = 6000;
  localparam int QUIET_CYCLES = 300;

  // Test access port registers
  localparam logic [31:0] IDCODE = 32'h1EB5E001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int STATUS_BITS = 21;

  // March C- needs ten accesses to each of 128 words of a single-port macro
  localparam int MARCH_CYCLES = 10 * 128;
  localparam int BACKGROUND_CYCLES = 6 * ROW_WORDS * WORD_CYCLES;

  // Ports
  logic          clk;
  logic          rst_n;
  logic          in_valid;
  logic          in_ready;
  logic [63:0]   in_data;
  logic          in_cfg;
  logic          in_sof;
  logic          in_eof;
  logic          out_valid;
  logic          out_ready;
  logic [127:0]  out_data;
  logic          out_status;
  logic          out_sol;
  logic          out_eol;
  logic          out_sof;
  logic          out_eof;
  logic          tck;
  logic          tms;
  logic          tdi;
  logic          tdo;
  logic          trst_n;
  logic          test_mode;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  ebe dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_cfg     (in_cfg),
    .in_sof     (in_sof),
    .in_eof     (in_eof),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_status (out_status),
    .out_sol    (out_sol),
    .out_eol    (out_eol),
    .out_sof    (out_sof),
    .out_eof    (out_eof),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  ebe_tap_driver tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  // Run settings
  string     test_name;
  int        seed;
  real       period_ns;
  realtime   high_time;
  realtime   low_time;
  bit        clock_on;
  int        errors;

  // Case contents
  string        case_name;
  logic [67:0]  input_words [MAX_WORDS];
  logic [135:0] beat_file [MAX_BEATS + MAX_STATUS];
  logic [135:0] pixel_expect [MAX_BEATS];
  logic [31:0]  pixel_complete [MAX_BEATS];
  logic [135:0] status_expect [MAX_STATUS];
  logic [135:0] pre_pixel_expect [MAX_BEATS];
  logic [135:0] pre_status_expect [MAX_STATUS];
  int           previous_bitmap [MAX_WORDS];
  int           word_total;
  int           pixel_total;
  int           status_total;
  int           pre_pixel_total;
  int           pre_status_total;

  // Stream state
  longint       cycle;
  longint       word_cycle [MAX_WORDS];
  int           sent;
  bit           offered;
  int           gap_left;
  bit           stream_on;
  bit           counting;
  bit           pre_phase;
  bit           edge_watch;
  int           gap_mode;
  int           ready_mode;
  logic [31:0]  random_state;
  int           segment_left;
  int           segment_kind;
  int           segment_low_percent;

  // Output state
  int           pixel_seen;
  int           status_seen;
  int           pre_pixel_seen;
  int           pre_status_seen;
  bit           hold_pending;
  logic [135:0] held_beat;
  longint       last_progress;
  longint       drained_cycle;
  bit           pressure_free;
  longint       first_pixel_cycle;
  longint       last_pixel_cycle;
  realtime      first_pixel_time;
  realtime      last_pixel_time;
  int           latency_checked;
  int           latency_skipped;
  int           worst_beat_latency;
  int           worst_pixel_latency;
  bit           pixel_figures;
  longint       cycle_limit;

  // Reset observation
  bit           reset_applied;
  int           edges_low;
  int           edges_high;
  realtime      last_clock_edge;

  // Failure reporting
  task automatic fail(string message);
    $display("ERROR %0t ps cycle %0d: %s", $realtime, cycle, message);
    errors++;
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endtask

  task automatic finish_run();
    errors += tap.errors;
    $display("%s: %0d errors at %0t ps, cycle %0d", test_name, errors, $realtime, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Seeded random numbers, the same in every simulator
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Case files
  function automatic int meta_value(string path, string key);
    int file;
    int value;
    int result;
    string line;
    string name;
    result = -1;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    for (int i = 0; i < 1000; i++) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      if ($sscanf(line, "%s = %d", name, value) == 2 && name == key)
        result = value;
    end
    $fclose(file);
    return result;
  endfunction

  function automatic bit file_exists(string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0)
      return 1'b0;
    $fclose(file);
    return 1'b1;
  endfunction

  // A file's lines end at the first entry that keeps its fill value
  task automatic read_beats(string path, output int count);
    count = 0;
    if (!file_exists(path)) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    foreach (beat_file[i])
      beat_file[i] = {136{1'b1}};
    $readmemh(path, beat_file);
    while (count < MAX_BEATS + MAX_STATUS && beat_file[count][135] == 1'b0)
      count++;
  endtask

  task automatic split_beats(input int count, output int pixels, output int statuses, input bit pre);
    pixels = 0;
    statuses = 0;
    for (int i = 0; i < count; i++) begin
      if (beat_file[i][132]) begin
        if (pre)
          pre_status_expect[statuses] = beat_file[i];
        else
          status_expect[statuses] = beat_file[i];
        statuses++;
      end else begin
        if (pre)
          pre_pixel_expect[pixels] = beat_file[i];
        else
          pixel_expect[pixels] = beat_file[i];
        pixels++;
      end
    end
  endtask

  task automatic expect_count(string what, int found, int stated);
    if (found != stated)
      fail($sformatf("case %s: %s has %0d entries, meta.txt states %0d", case_name, what, found, stated));
  endtask

  task automatic load_case(string name);
    string folder;
    string meta;
    int count;
    int last_bitmap;
    folder = {"tests/cases/", name, "/"};
    meta = {folder, "meta.txt"};
    case_name = name;
    if (!file_exists(meta)) begin
      fail($sformatf("cannot open %s", meta));
      finish_run();
    end
    if (meta_value(meta, "lanes") != LANES)
      fail($sformatf("case %s was generated for %0d lanes, the testbench has %0d", name, meta_value(meta, "lanes"), LANES));

    // Read the input stream
    if (!file_exists({folder, "input.hex"}))
      fail($sformatf("cannot open %sinput.hex", folder));
    foreach (input_words[i])
      input_words[i] = {68{1'b1}};
    $readmemh({folder, "input.hex"}, input_words);
    word_total = 0;
    while (word_total < MAX_WORDS && input_words[word_total][67] == 1'b0)
      word_total++;
    expect_count("input.hex", word_total, meta_value(meta, "words"));

    // Find each input word's preceding bitmap word
    last_bitmap = -1;
    for (int i = 0; i < word_total; i++) begin
      previous_bitmap[i] = last_bitmap;
      if (!input_words[i][66])
        last_bitmap = i;
    end

    // Read the expected beats
    read_beats({folder, "expect.hex"}, count);
    expect_count("expect.hex", count, meta_value(meta, "beats"));
    split_beats(count, pixel_total, status_total, 1'b0);
    expect_count("expect.hex pixel beats", pixel_total, meta_value(meta, "pixel_beats"));
    expect_count("expect.hex status beats", status_total, meta_value(meta, "status_beats"));

    // Read the completing words
    foreach (pixel_complete[i])
      pixel_complete[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "complete.hex"}, pixel_complete);
    count = 0;
    while (count < MAX_BEATS && pixel_complete[count] != 32'hFFFF_FFFF)
      count++;
    expect_count("complete.hex", count, pixel_total);

    // Read what an interrupted frame would give
    pre_pixel_total = 0;
    pre_status_total = 0;
    if (meta_value(meta, "pre_beats") >= 0) begin
      read_beats({folder, "expect_pre.hex"}, count);
      expect_count("expect_pre.hex", count, meta_value(meta, "pre_beats"));
      split_beats(count, pre_pixel_total, pre_status_total, 1'b1);
    end

    $display("case %s: %0d input words, %0d pixel beats, %0d status beats", name, word_total, pixel_total,
             status_total);
    cycle_limit = 64'd8 * (word_total * WORD_CYCLES + pixel_total + 4000 * meta_value(meta, "frames")) + 40000;
  endtask

  // Core clock
  initial begin
    clk = 1'b0;
    wait (clock_on);
    forever begin
      #(low_time);
      clk = 1'b1;
      #(high_time);
      clk = 1'b0;
    end
  end

  always @(posedge clk or negedge clk)
    last_clock_edge = $realtime;

  // in_ready and out_valid are registers, so they change only with a clock edge
  always @(in_ready or out_valid)
    if (edge_watch && $realtime != last_clock_edge)
      fail($sformatf("in_ready or out_valid changed to %b/%b between clock edges (last edge at %0t ps)",
                     in_ready, out_valid, last_clock_edge));

  // Sample both streams at the rising edge
  always @(posedge clk) begin
    cycle = cycle + 1;
    watch_reset();
    if (counting) begin
      take_input();
      watch_output();
    end
    if (stream_on && cycle - last_progress > STALL_LIMIT)
      fail_stalled();
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: the run passed its limit of %0d cycles", cycle_limit));
      finish_run();
    end
  end

  task automatic fail_stalled();
    fail($sformatf("no transfer for %0d cycles: %0d of %0d words sent, %0d of %0d pixel beats and %0d of %0d status beats received, in_ready %b out_valid %b",
                   STALL_LIMIT, sent, word_total, pixel_seen, pixel_total, status_seen, status_total,
                   in_ready, out_valid));
    finish_run();
  endtask

  // Reset rules at the ports
  task automatic watch_reset();
    if (!reset_applied)
      return;
    if (!rst_n) begin
      edges_low++;
      edges_high = 0;
      drained_cycle = -1;
      pressure_free = 1'b1;
      if (edges_low >= 4 && (in_ready !== 1'b0 || out_valid !== 1'b0))
        fail($sformatf("in_ready %b and out_valid %b at rising edge %0d after rst_n fell, expected low while the core is in reset",
                       in_ready, out_valid, edges_low));
    end else begin
      edges_high++;
      edges_low = 0;
      if (edges_high <= 2 && (in_ready !== 1'b0 || out_valid !== 1'b0))
        fail($sformatf("in_ready %b and out_valid %b at rising edge %0d after rst_n rose, expected low until the core has left reset",
                       in_ready, out_valid, edges_high));
      if (edge_watch && $isunknown({in_ready, out_valid}))
        fail($sformatf("in_ready %b or out_valid %b unknown after reset", in_ready, out_valid));
    end
  endtask

  task automatic take_input();
    if (!(in_valid && in_ready))
      return;
    if (!offered) begin
      fail("testbench fault: a transfer with no word offered");
      return;
    end
    word_cycle[sent] = cycle;
    sent++;
    offered = 1'b0;
    gap_left = next_gap();
    last_progress = cycle;
  endtask

  task automatic watch_output();
    logic [135:0] beat;
    beat = {3'b000, out_status, out_sol, out_eol, out_sof, out_eof, out_data};

    // Track output backpressure for the latency check
    if (!out_ready) begin
      drained_cycle = -1;
      pressure_free = 1'b0;
    end else if (!out_valid && drained_cycle < 0)
      drained_cycle = cycle;

    // A beat once offered stays until it transfers, except across a core reset
    if (hold_pending && rst_n && edges_high > 3) begin
      if (out_valid !== 1'b1)
        fail($sformatf("out_valid fell before the beat transferred (flags %02h data %032h)", held_beat[135:128],
                       held_beat[127:0]));
      else if (beat !== held_beat)
        fail($sformatf("the offered beat changed before it transferred: was flags %02h data %032h, now flags %02h data %032h",
                       held_beat[135:128], held_beat[127:0], beat[135:128], beat[127:0]));
    end
    hold_pending = out_valid === 1'b1 && out_ready === 1'b0;
    held_beat = beat;

    if (out_valid && out_ready)
      take_beat(beat);
  endtask

  task automatic report_mismatch(string list, int index, logic [135:0] expected, logic [135:0] got, bit pixels);
    string detail;
    detail = "";
    if (pixels)
      for (int i = 0; i < BEAT_PIXELS; i++)
        if (expected[4 * i +: 4] !== got[4 * i +: 4]) begin
          detail = $sformatf("; first wrong pixel x = %0d expected %0d got %0d", (index % ROW_BEATS) * BEAT_PIXELS + i,
                             expected[4 * i +: 4], got[4 * i +: 4]);
          break;
        end
    if (pixels)
      detail = $sformatf(" (output row %0d, beat %0d)%s", index / ROW_BEATS, index % ROW_BEATS, detail);
    fail($sformatf("%s beat %0d: expected flags %02h data %032h, got flags %02h data %032h%s", list, index,
                   expected[135:128], expected[127:0], got[135:128], got[127:0], detail));
  endtask

  task automatic take_beat(logic [135:0] beat);
    last_progress = cycle;
    if (pre_phase) begin
      if (beat[132]) begin
        if (pre_status_seen >= pre_status_total)
          fail($sformatf("status beat %032h before the reset is beyond the interrupted frame's %0d status beats",
                         beat[127:0], pre_status_total));
        else if (beat !== pre_status_expect[pre_status_seen])
          report_mismatch("pre-reset status", pre_status_seen, pre_status_expect[pre_status_seen], beat, 1'b0);
        pre_status_seen++;
      end else begin
        if (pre_pixel_seen >= pre_pixel_total)
          fail($sformatf("pixel beat before the reset is beyond the interrupted frame's %0d pixel beats",
                         pre_pixel_total));
        else if (beat !== pre_pixel_expect[pre_pixel_seen])
          report_mismatch("pre-reset pixel", pre_pixel_seen, pre_pixel_expect[pre_pixel_seen], beat, 1'b1);
        pre_pixel_seen++;
      end
      return;
    end

    if (beat[132]) begin
      if (status_seen >= status_total)
        fail($sformatf("extra status beat %032h, all %0d expected ones already received", beat[127:0],
                       status_total));
      else begin
        if (beat !== status_expect[status_seen])
          report_mismatch("status", status_seen, status_expect[status_seen], beat, 1'b0);
        else if (status_total <= 32 || status_seen % 32 == 0)
          $display("status beat %0d at cycle %0d: %016h", status_seen, cycle, beat[63:0]);
      end
      status_seen++;
      return;
    end

    if (pixel_seen >= pixel_total) begin
      fail($sformatf("extra pixel beat, flags %02h data %032h, all %0d expected ones already received",
                     beat[135:128], beat[127:0], pixel_total));
      pixel_seen++;
      return;
    end
    if (beat !== pixel_expect[pixel_seen])
      report_mismatch("pixel", pixel_seen, pixel_expect[pixel_seen], beat, 1'b1);
    check_latency(pixel_seen);
    if (pixel_seen == 0) begin
      first_pixel_cycle = cycle;
      first_pixel_time = $realtime;
    end
    last_pixel_cycle = cycle;
    last_pixel_time = $realtime;
    pixel_seen++;
    if (pixel_seen % 1024 == 0)
      $display("cycle %0d: %0d of %0d words sent, %0d of %0d pixel beats received", cycle, sent, word_total,
               pixel_seen, pixel_total);
  endtask

  // Latency of one pixel beat
  // A generated background word g is counted from the in_eof word's transfer plus g word times, since the
  // engine generates those words at the full rate and they never appear at the ports.
  task automatic check_latency(int index);
    logic [31:0] entry;
    bit generated;
    int place;
    int line;
    int beat_in_row;
    longint anchor;
    longint reference;
    longint first_reference;
    longint latency;
    entry = pixel_complete[index];
    generated = entry[31];
    place = int'(entry[30:20]);
    line = int'(entry[19:0]);
    beat_in_row = index % ROW_BEATS;
    if (line >= sent) begin
      fail($sformatf("pixel beat %0d left before input line %0d, which completes it, was transferred", index, line));
      return;
    end
    anchor = word_cycle[line];
    reference = generated ? anchor + place * WORD_CYCLES : anchor;
    latency = cycle - reference;
    if (!generated && latency <= 0)
      fail($sformatf("pixel beat %0d left %0d cycles after input line %0d, which completes it", index, latency,
                     line));

    // Hold a beat to the bound when no backpressure came since the last core reset, or when the output had
    // drained at least 20 cycles before its word (the in_eof word for a generated one) and saw none since.
    if (pressure_free || (drained_cycle >= 0 && drained_cycle + LATENCY_LIMIT <= anchor)) begin
      latency_checked++;
      if (latency > worst_beat_latency)
        worst_beat_latency = int'(latency);
      if (latency > LATENCY_LIMIT)
        fail($sformatf("pixel beat %0d (output row %0d, beat %0d) left %0d cycles after %s line %0d%s, the limit is %0d",
                       index, index / ROW_BEATS, beat_in_row, latency, generated ? "the word after" : "input", line,
                       generated ? $sformatf(" (generated word %0d)", place) : "", LATENCY_LIMIT));
    end else
      latency_skipped++;

    // The first pixels of an odd beat are completed one word earlier, except in the row's last beat
    if (pixel_figures) begin
      first_reference = reference;
      if (beat_in_row % 2 == 1 && beat_in_row != ROW_BEATS - 1) begin
        if (generated)
          first_reference = anchor + (place - 1) * WORD_CYCLES;
        else if (previous_bitmap[line] >= 0)
          first_reference = word_cycle[previous_bitmap[line]];
      end
      if (cycle - first_reference > worst_pixel_latency)
        worst_pixel_latency = int'(cycle - first_reference);
    end
  endtask

  function automatic int next_gap();
    int unsigned draw;
    if (gap_mode == 0)
      return 0;
    draw = next_random() % 100;
    if (draw < 55)
      return 0;
    if (draw < 85)
      return 1 + next_random() % 4;
    if (draw < 97)
      return 5 + next_random() % 12;
    return 17 + next_random() % 64;
  endfunction

  // Backpressure in segments: ready, random, or held low
  function automatic logic next_ready();
    if (ready_mode == 0)
      return 1'b1;
    if (segment_left == 0) begin
      segment_kind = next_random() % 3;
      case (segment_kind)
        0: segment_left = 64 + next_random() % 448;
        1: begin
          segment_left = 32 + next_random() % 224;
          segment_low_percent = 20 + next_random() % 60;
        end
        default: segment_left = 1 + next_random() % 24;
      endcase
    end
    segment_left--;
    case (segment_kind)
      0: return 1'b1;
      1: return (next_random() % 100) >= segment_low_percent;
      default: return 1'b0;
    endcase
  endfunction

  // Drive both streams at the falling edge
  always @(negedge clk) begin
    if (stream_on && !offered && sent < word_total) begin
      if (gap_left > 0)
        gap_left--;
      else
        offered = 1'b1;
    end
    if (offered) begin
      in_valid = 1'b1;
      {in_cfg, in_sof, in_eof} = input_words[sent][66:64];
      in_data = input_words[sent][63:0];
    end else begin
      in_valid = 1'b0;
      {in_cfg, in_sof, in_eof} = 3'(next_random());
      in_data = {next_random(), next_random()};
    end
    out_ready = next_ready();
  end

  // Power-up: both resets, the stream offered throughout
  task automatic power_up();
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    reset_applied = 1'b1;
    tap.assert_reset();
    repeat (16) @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b1;
    counting = 1'b1;
    repeat (3) @(posedge clk);
    edge_watch = 1'b1;
    last_progress = cycle;
  endtask

  // Core reset at a phase between clock edges
  task automatic core_reset(int low_cycles, real fall_fraction, real rise_fraction);
    @(posedge clk);
    #(fall_fraction * period_ns);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(rise_fraction * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic wait_stream_done();
    wait (sent == word_total && pixel_seen >= pixel_total && status_seen >= status_total);
    repeat (QUIET_CYCLES) @(posedge clk);
    $display("stream done: %0d words, %0d pixel beats, %0d status beats; latency held to %0d cycles on %0d beats, %0d beats after backpressure not held",
             sent, pixel_seen, status_seen, LATENCY_LIMIT, latency_checked, latency_skipped);
    stream_on = 1'b0;
  endtask

  // Streaming runs
  // Under backpressure, beats completed by generated words are held to the bound only if no backpressure came in
  // the whole frame end, so a case of short frames may have no beat left to check.
  task automatic run_stream(string name, int gaps, int backpressure, bit latency_needed);
    load_case(name);
    gap_mode = gaps;
    ready_mode = backpressure;
    stream_on = 1'b1;
    power_up();
    wait_stream_done();
    if (latency_needed && latency_checked == 0)
      fail("no beat was free of backpressure, so no latency was checked");
  endtask

  // The pattern of the workload may be chosen by +case, for the power of other line widths
  task automatic run_workload();
    real ratio;
    string pattern;
    pattern = "workload";
    void'($value$plusargs("case=%s", pattern));
    if (pattern.substr(0, 7) != "workload") begin
      fail($sformatf("case %s is not a workload pattern", pattern));
      finish_run();
    end
    pixel_figures = 1'b1;
    run_stream(pattern, 0, 0, 1'b1);
    if (latency_skipped != 0)
      fail($sformatf("%0d beats were not held to the latency bound in the workload", latency_skipped));
    if (worst_pixel_latency > LATENCY_LIMIT)
      fail($sformatf("worst pixel latency %0d cycles, the limit is %0d", worst_pixel_latency, LATENCY_LIMIT));
    ratio = real'(pixel_total * BEAT_PIXELS) / real'(LANES * (last_pixel_cycle - first_pixel_cycle + 1));
    $display("pixel beats from cycle %0d to %0d, worst beat latency %0d cycles", first_pixel_cycle,
             last_pixel_cycle, worst_beat_latency);
    $display("FIGURE pixels_per_lane_cycle %.4f", ratio);
    $display("FIGURE latency_cycles %0d", worst_pixel_latency);
    $display("FIGURE stream_start_ns %.3f", first_pixel_time);
    $display("FIGURE stream_end_ns %.3f", last_pixel_time);
  endtask

  // Core reset in mid-traffic
  task automatic run_reset();
    int reset_after;
    int extra_cycles;
    int low_cycles;
    real fall_fraction;
    real rise_fraction;
    load_case("reset");
    reset_after = meta_value("tests/cases/reset/meta.txt", "reset_after_word");
    if (reset_after < 0 || reset_after >= word_total) begin
      fail("case reset states no reset_after_word inside its input");
      finish_run();
    end

    // Vary the phase with the seed
    extra_cycles = next_random() % 3;
    low_cycles = 4 + next_random() % 6;
    fall_fraction = 0.05 + 0.9 * real'(next_random() % 1000) / 1000.0;
    rise_fraction = 0.05 + 0.9 * real'(next_random() % 1000) / 1000.0;
    gap_mode = 0;
    ready_mode = (seed % 2 == 0) ? 1 : 0;
    pre_phase = 1'b1;
    stream_on = 1'b1;
    power_up();

    wait (sent > reset_after);
    repeat (extra_cycles) @(posedge clk);
    #(fall_fraction * period_ns);
    rst_n = 1'b0;
    ready_mode = 0;
    out_ready = 1'b1;
    $display("rst_n falls %0d cycles and %.2f of a period after line %0d, with %0d words sent, held low %0d cycles",
             extra_cycles, fall_fraction, reset_after, sent, low_cycles);
    repeat (low_cycles) @(posedge clk);
    #(rise_fraction * period_ns);
    rst_n = 1'b1;
    pre_phase = 1'b0;
    $display("rst_n rises %.2f of a period after an edge: %0d words sent; before the reset %0d of %0d pixel beats and %0d of %0d status beats came out",
             rise_fraction, sent, pre_pixel_seen, pre_pixel_total, pre_status_seen, pre_status_total);
    wait_stream_done();
  endtask

  task automatic expect_value(string what, logic [31:0] got, logic [31:0] expected);
    if (got !== expected)
      fail($sformatf("%s: read %h, expected %h", what, got, expected));
    else
      $display("%s: %h", what, got);
  endtask

  task automatic read_status(output logic [31:0] value);
    logic [3:0] unused;
    tap.shift_dr(STATUS_BITS, 32'd0, value);
  endtask

  task automatic poll_done(string what, output logic [31:0] value);
    for (int i = 0; i < 100; i++) begin
      read_status(value);
      if (value[0])
        return;
      #200;
    end
    fail($sformatf("%s: done did not rise, last status %h", what, value));
  endtask

  task automatic request_bist();
    logic [31:0] captured;
    logic [3:0] instruction;
    tap.shift_ir(IR_BIST_CTRL, instruction);
    tap.shift_dr(1, 32'd0, captured);
    tap.shift_dr(1, 32'd1, captured);
    tap.shift_ir(IR_BIST_STATUS, instruction);
  endtask

  // Test access port and memory BIST around two frames
  task automatic run_tap_bist();
    logic [31:0] captured;
    logic [3:0] instruction;
    int request_after;
    int frame_b_first;
    int frame_a_last;
    int gap;
    longint reset_cycle;

    load_case("bist");
    request_after = meta_value("tests/cases/bist/meta.txt", "bist_request_after_word");
    frame_b_first = -1;
    frame_a_last = -1;
    for (int i = 0; i < word_total; i++)
      if (!input_words[i][66]) begin
        if (input_words[i][65] && frame_a_last >= 0 && frame_b_first < 0)
          frame_b_first = i;
        if (input_words[i][64] && frame_b_first < 0)
          frame_a_last = i;
      end
    if (request_after < 0 || frame_a_last < 0 || frame_b_first < 0 || request_after >= frame_a_last) begin
      fail("case bist needs two frames and bist_request_after_word inside the first");
      finish_run();
    end
    gap_mode = 0;
    ready_mode = 0;
    power_up();

    // Identification and bypass
    tap.shift_dr(32, 32'd0, captured);
    expect_value("IDCODE from Test-Logic-Reset", captured, IDCODE);
    tap.shift_ir(IR_IDCODE, instruction);
    expect_value("Capture-IR", {28'd0, instruction}, 32'h1);
    tap.shift_dr(32, 32'hFFFF_FFFF, captured);
    expect_value("IDCODE", captured, IDCODE);
    tap.shift_ir(IR_BYPASS, instruction);
    tap.shift_dr(9, 32'h0B5, captured);
    expect_value("BYPASS", captured, {23'd0, 8'hB5, 1'b0});
    tap.shift_ir(4'b0110, instruction);
    tap.shift_dr(9, 32'h14A, captured);
    expect_value("BYPASS for an unused code", captured, {23'd0, 8'h4A, 1'b0});
    tap.shift_ir(IR_BIST_CTRL, instruction);
    tap.shift_dr(1, 32'd0, captured);
    expect_value("BIST request after reset", captured, 32'd0);

    // Request BIST in the middle of frame A
    stream_on = 1'b1;
    last_progress = cycle;
    wait (sent > request_after);
    tap.shift_dr(1, 32'd1, captured);
    $display("BIST requested at cycle %0d with %0d words sent, frame A ends at line %0d", cycle, sent, frame_a_last);
    if (sent > frame_a_last)
      fail("the BIST request came after frame A had ended");
    tap.shift_dr(1, 32'd1, captured);
    expect_value("BIST request", captured, 32'd1);
    tap.shift_ir(IR_BIST_STATUS, instruction);
    read_status(captured);
    expect_value("BIST status while the request waits for the frame", captured, 32'd0);

    // Frame B starts only after the run, so done can cross once tck runs
    wait (sent > frame_b_first);
    $display("frame B started at cycle %0d", cycle);
    tap.idle_cycles(4);
    poll_done("BIST after frame A", captured);
    expect_value("BIST status after frame A", captured, 32'd1);

    // Test access port reset with tck stopped, during frame B
    tap.stop_in_shift_dr(3);
    tap.assert_reset();
    $display("trst_n pulsed at cycle %0d with %0d words sent", cycle, sent);
    tap.shift_dr(32, 32'd0, captured);
    expect_value("IDCODE after trst_n", captured, IDCODE);
    tap.shift_ir(IR_BIST_STATUS, instruction);
    read_status(captured);
    expect_value("BIST status after trst_n", captured, 32'd0);
    tap.shift_ir(IR_BIST_CTRL, instruction);
    tap.shift_dr(1, 32'd0, captured);
    expect_value("BIST request after trst_n", captured, 32'd0);

    wait_stream_done();
    gap = int'(word_cycle[frame_a_last + 1] - word_cycle[frame_a_last]);
    $display("in_ready held the stream for %0d cycles after frame A's last word", gap);
    if (gap < BACKGROUND_CYCLES + MARCH_CYCLES)
      fail($sformatf("the word after frame A was taken %0d cycles after its in_eof word, too soon for six background rows and March C- (%0d)",
                     gap, BACKGROUND_CYCLES + MARCH_CYCLES));

    // A core reset abandons a run
    request_bist();
    #300;
    reset_cycle = cycle;
    core_reset(8, 0.3, 0.6);
    $display("core reset at cycle %0d during the run", reset_cycle);
    repeat (2 * MARCH_CYCLES) @(posedge clk);
    read_status(captured);
    expect_value("BIST status after a core reset during the run", captured, 32'd0);

    // A new request passes
    request_bist();
    poll_done("BIST after the core reset", captured);
    expect_value("BIST status of the new run", captured, 32'd1);

    // Test-Logic-Reset through tms selects IDCODE and keeps the request and the copy
    tap.tms_reset();
    tap.scan_paused(1'b0, 32, 16, 32'd0, captured);
    expect_value("IDCODE after Test-Logic-Reset through tms, read with a pause", captured, IDCODE);
    tap.capture_update(1'b1);
    tap.shift_dr(32, 32'd0, captured);
    expect_value("IDCODE after an instruction update of the captured value", captured, IDCODE);
    tap.scan_paused(1'b1, 4, 2, {28'd0, IR_BIST_STATUS}, captured);
    expect_value("Capture-IR, read with a pause", captured, 32'h1);
    read_status(captured);
    expect_value("BIST status after Test-Logic-Reset through tms", captured, 32'd1);
    tap.shift_ir(IR_BIST_CTRL, instruction);
    tap.capture_update(1'b0);
    tap.shift_dr(1, 32'd1, captured);
    expect_value("BIST request after Test-Logic-Reset through tms", captured, 32'd1);
  endtask

  // An injected macro fault, and the fail map across a core reset
  task automatic run_tap_fault();
    string fault;
    string kind;
    int macro_index;
    logic [31:0] expected;
    logic [31:0] captured;
    logic [3:0] instruction;
    macro_index = -1;
    fault = "";
    if ($value$plusargs("sram_fault=%s", fault))
      for (int i = 0; i + 6 < fault.len(); i++) begin
        kind = fault.substr(i, i + 5);
        if (kind == "u_line" || kind == "u_dist") begin
          macro_index = fault.substr(i + 6, fault.len() - 1).atoi();
          if (kind == "u_dist")
            macro_index += 12;
          break;
        end
      end
    if (macro_index < 0 || macro_index > 19) begin
      fail($sformatf("+sram_fault=%s names no line or distance macro", fault));
      finish_run();
    end
    expected = 32'd1 | (32'd1 << (1 + macro_index));
    $display("fault in macro %0d (%s)", macro_index, fault);
    power_up();

    request_bist();
    read_status(captured);
    poll_done("BIST with a fault", captured);
    expect_value("BIST status with a fault", captured, expected);

    // Read during the reset and in the first test clock cycle after it
    #(0.3 * period_ns);
    rst_n = 1'b0;
    read_status(captured);
    expect_value("BIST status during a core reset", captured, expected);
    tap.stop_in_capture_dr();
    #(0.45 * period_ns);
    rst_n = 1'b1;
    tap.shift_dr_from_capture(STATUS_BITS, 32'd0, captured);
    expect_value("BIST status captured in the first test clock cycle after the reset", captured, expected);
    repeat (100) @(posedge clk);
    read_status(captured);
    expect_value("BIST status later", captured, expected);
  endtask

  initial begin
    // Settle every input and bench variable
    rst_n = 1'b1;
    in_valid = 1'b0;
    in_data = '0;
    in_cfg = 1'b0;
    in_sof = 1'b0;
    in_eof = 1'b0;
    out_ready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clock_on = 1'b0;
    errors = 0;
    cycle = 0;
    sent = 0;
    offered = 1'b0;
    gap_left = 0;
    stream_on = 1'b0;
    counting = 1'b0;
    pre_phase = 1'b0;
    edge_watch = 1'b0;
    gap_mode = 0;
    ready_mode = 0;
    segment_left = 0;
    segment_kind = 0;
    segment_low_percent = 0;
    pixel_seen = 0;
    status_seen = 0;
    pre_pixel_seen = 0;
    pre_status_seen = 0;
    hold_pending = 1'b0;
    held_beat = '0;
    last_progress = 0;
    drained_cycle = -1;
    pressure_free = 1'b1;
    first_pixel_cycle = 0;
    last_pixel_cycle = 0;
    first_pixel_time = 0;
    last_pixel_time = 0;
    latency_checked = 0;
    latency_skipped = 0;
    worst_beat_latency = 0;
    worst_pixel_latency = 0;
    pixel_figures = 1'b0;
    cycle_limit = 400000;
    reset_applied = 1'b0;
    edges_low = 0;
    edges_high = 0;
    last_clock_edge = 0;
    word_total = 0;
    pixel_total = 0;
    status_total = 0;
    pre_pixel_total = 0;
    pre_status_total = 0;

    // Read the run's plusargs
    test_name = "workload";
    seed = 1;
    period_ns = 0.7407;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 32'h1;

    // Split the period into whole picoseconds
    high_time = $floor(period_ns * 500.0) / 1000.0;
    low_time = period_ns - high_time;
    clock_on = 1'b1;
    $display("test %s, seed %0d, clock period %.4f ns, %0d lanes", test_name, seed, period_ns, LANES);

    case (test_name)
      "workload":      run_workload();
      "random1":       run_stream("random1", 1, 1, 1'b1);
      "random2":       run_stream("random2", 1, 1, 1'b1);
      "midrow_config": run_stream("midrow_config", 0, 0, 1'b1);
      "malformed":     run_stream("malformed", 1, 1, 1'b0);
      "edges":         run_stream("edges", 0, 0, 1'b1);
      "reset":         run_reset();
      "tap_bist":      run_tap_bist();
      "tap_fault":     run_tap_fault();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
