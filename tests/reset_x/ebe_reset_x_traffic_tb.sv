// Control outputs after reset, under traffic
`timescale 1ns/1ps

module ebe_reset_x_traffic_tb;

  localparam real CLK_PERIOD = 0.7407;
  localparam real TCK_PERIOD = 10.0;
  localparam int RESET_CYCLES = 8;
  localparam int ROW_WORDS = 128;
  localparam int ROW_BEATS = 256;
  localparam int MAX_WORDS = 8192;
  localparam int TAIL_CYCLES = 64;
  localparam int STATUS_REQUESTS = 2;
  localparam logic [15:0] STATUS_TAG = 16'h5e7a;

  logic          clk = 1'b0;
  logic          rst_n;
  logic          in_valid = 1'b0;
  logic          in_ready;
  logic [63:0]   in_data = '0;
  logic          in_cfg = 1'b0;
  logic          in_sof = 1'b0;
  logic          in_eof = 1'b0;
  logic          out_valid;
  logic          out_ready = 1'b1;
  logic [127:0]  out_data;
  logic          out_status;
  logic          out_sol;
  logic          out_eol;
  logic          out_sof;
  logic          out_eof;
  logic          tck = 1'b0;
  logic          tms = 1'b1;
  logic          tdi = 1'b0;
  logic          tdo;
  logic          trst_n;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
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

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  // Control outputs, one bit each
  localparam int CONTROLS = 24;
  localparam string NAMES [CONTROLS] = '{
    "in_ready", "out_valid", "out_status", "out_sol", "out_eol", "out_sof", "out_eof", "tdo",
    "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]",
    "scan_out[6]", "scan_out[7]", "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]",
    "scan_out[12]", "scan_out[13]", "scan_out[14]", "scan_out[15]"
  };
  logic [CONTROLS-1:0] controls;
  assign controls = {scan_out, tdo, out_eof, out_sof, out_eol, out_sol, out_status, out_valid, in_ready};

  int unknown_count [CONTROLS];
  int first_unknown [CONTROLS];
  realtime first_unknown_time [CONTROLS];

  // Input stream as {in_cfg, in_sof, in_eof, in_data}
  logic [67:0] workload [MAX_WORDS];
  logic [66:0] stream [$];
  int rows;
  int packets;
  bit skip_reset;

  // Output counts
  int cycle;
  int sent;
  int pixel_beats;
  int status_beats;
  int sol_beats;
  int eol_beats;
  int sof_beats;
  int eof_beats;
  int unknown_pixel_data;
  int unknown_status_data;
  int held_cycles;
  logic [127:0] last_status;

  // Walk the test access port to Shift-DR, so that tdo carries the IDCODE
  task automatic tap_step(input logic mode);
    @(negedge tck);
    tms = mode;
  endtask

  // Take the packets ahead of the frame and the rows asked for, with in_eof on the last word taken
  task automatic build_stream(input string path);
    int total;
    int bitmap_words;
    int remaining;
    logic [66:0] word;

    foreach (workload[i])
      workload[i] = {68{1'b1}};
    $readmemh(path, workload);
    total = 0;
    while (total < MAX_WORDS && workload[total][67] == 1'b0)
      total++;
    if (total == 0) begin
      $display("reset_x: FAIL no words read from %s", path);
      $error("no workload");
      $finish;
    end

    bitmap_words = 0;
    remaining = 0;
    packets = 0;
    for (int i = 0; i < total; i++) begin
      word = workload[i][66:0];
      if (word[66]) begin
        if (bitmap_words != 0)
          break;
        if (remaining == 0) begin
          packets++;
          remaining = int'(word[59:56]);
        end else begin
          remaining--;
        end
        stream.push_back(word);
      end else begin
        if (bitmap_words == rows * ROW_WORDS)
          break;
        bitmap_words++;
        if (bitmap_words == rows * ROW_WORDS)
          word[64] = 1'b1;
        stream.push_back(word);
        if (word[64])
          break;
      end
    end
    rows = (bitmap_words + ROW_WORDS - 1) / ROW_WORDS;

    // Status requests after the frame
    // Two requests behind the write packet fill every entry of the three-deep status queue.
    for (int i = 0; i < STATUS_REQUESTS; i++) begin
      stream.push_back({3'b100, 4'h2, 4'h0, 8'h00, 32'h0, STATUS_TAG + 16'(i)});
      packets++;
    end
    $display("reset_x: %0d words from %s: %0d packets and %0d rows of one frame", stream.size(), path,
             packets, rows);
  endtask

  // Offer each word until it transfers, and toggle out_ready from a fixed sequence
  // Every input is driven at the falling edge, and the outputs sampled there hold until the next rising edge.
  logic [15:0] ready_sequence = 16'hace1;
  logic ready_seen = 1'b0;

  task automatic step_cycle();
    @(negedge clk);

    // Sample every control output
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(controls[i])) begin
        if (unknown_count[i] == 0) begin
          first_unknown[i] = cycle;
          first_unknown_time[i] = $realtime;
        end
        unknown_count[i]++;
      end
    end

    // Advance the input stream on the transfer at the last rising edge
    if (in_valid && ready_seen)
      sent++;
    if (sent < stream.size()) begin
      in_valid = 1'b1;
      {in_cfg, in_sof, in_eof, in_data} = stream[sent];
    end else begin
      in_valid = 1'b0;
      {in_cfg, in_sof, in_eof, in_data} = '0;
    end
    ready_seen = in_ready === 1'b1;

    // Hold the output in about one cycle in four
    ready_sequence = {ready_sequence[14:0], ready_sequence[15] ^ ready_sequence[13] ^ ready_sequence[12] ^
                      ready_sequence[10]};
    out_ready = ready_sequence[1:0] != 2'b00;
    if (out_valid === 1'b1 && !out_ready)
      held_cycles++;

    // Count the beat that transfers at the next rising edge
    if (out_valid === 1'b1 && out_ready) begin
      if (out_status === 1'b1) begin
        status_beats++;
        last_status = out_data;
        if ($isunknown(out_data))
          unknown_status_data++;
      end else begin
        pixel_beats++;
        if ($isunknown(out_data))
          unknown_pixel_data++;
        if (out_sol === 1'b1)
          sol_beats++;
        if (out_sof === 1'b1)
          sof_beats++;
        if (out_eof === 1'b1)
          eof_beats++;
        if (out_eol === 1'b1) begin
          eol_beats++;
          $display("reset_x: row %0d out by cycle %0d, %0d words taken, %0d status beats", eol_beats,
                   cycle, sent, status_beats);
        end
      end
    end
    cycle++;
  endtask

  initial begin
    string path;
    int limit;
    int failed;

    skip_reset = $test$plusargs("skip_reset");
    if (!$value$plusargs("rows=%d", rows))
      rows = MAX_WORDS / ROW_WORDS;
    if (!$value$plusargs("workload=%s", path))
      path = "tests/cases/workload/input.hex";
    foreach (unknown_count[i]) begin
      unknown_count[i] = 0;
      first_unknown[i] = -1;
    end
    build_stream(path);

    // Power up with both resets asserted, the clocks running and every register unknown
    if (skip_reset) begin
      rst_n = 1'b1;
      trst_n = 1'b1;
      $display("reset_x: resets left high (bad-input run)");
      repeat (RESET_CYCLES) @(posedge clk);
    end else begin
      rst_n = 1'b0;
      trst_n = 1'b0;
      $display("reset_x: clocks running, rst_n and trst_n asserted, test_mode and scan_en low");
      repeat (RESET_CYCLES) @(posedge clk);
      @(negedge tck);
      trst_n = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
      $display("reset_x: resets released at %0t ps", $time);
    end

    // Send the stream and sample every cycle until the beats are out
    limit = (rows + 8) * ROW_BEATS * 2 + 4 * ROW_BEATS;
    $display("reset_x: checking %0d control bits every clk cycle, traffic from the first cycle, at most %0d cycles",
             CONTROLS, limit);
    fork
      begin
        tap_step(1'b0);
        tap_step(1'b1);
        tap_step(1'b0);
        tap_step(1'b0);
      end
      begin
        cycle = 0;
        sent = 0;
        while (cycle < limit && !(sent == stream.size() && pixel_beats >= rows * ROW_BEATS &&
                                  status_beats >= packets))
          step_cycle();
        repeat (TAIL_CYCLES)
          step_cycle();
      end
    join

    // Report the traffic
    $display("reset_x: %0d cycles, %0d of %0d words taken, %0d held output cycles", cycle, sent, stream.size(),
             held_cycles);
    $display("reset_x: %0d pixel beats (%0d expected), %0d with unknown data", pixel_beats, rows * ROW_BEATS,
             unknown_pixel_data);
    $display("reset_x: markers on %0d sol, %0d eol, %0d sof and %0d eof beats", sol_beats, eol_beats, sof_beats,
             eof_beats);
    $display("reset_x: %0d status beats (%0d expected), %0d with unknown data, last tag %h, frames %0d",
             status_beats, packets, unknown_status_data, last_status[15:0], last_status[47:32]);

    // Report each output and the traffic counts
    failed = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_count[i] != 0) begin
        failed++;
        $display("reset_x: FAIL %s unknown in %0d of %0d cycles, first in cycle %0d at %0t ps", NAMES[i],
                 unknown_count[i], cycle, first_unknown[i], first_unknown_time[i]);
      end
    end
    if (pixel_beats == 0 || status_beats == 0) begin
      failed++;
      $display("reset_x: FAIL traffic did not flow: %0d pixel beats and %0d status beats", pixel_beats,
               status_beats);
    end else if (pixel_beats != rows * ROW_BEATS || status_beats != packets || sent != stream.size()) begin
      failed++;
      $display("reset_x: FAIL traffic incomplete after %0d cycles", cycle);
    end
    if (sol_beats != rows || eol_beats != rows || sof_beats != int'(rows > 0) || eof_beats != int'(rows > 0)) begin
      failed++;
      $display("reset_x: FAIL markers on %0d sol, %0d eol, %0d sof and %0d eof beats for %0d rows", sol_beats,
               eol_beats, sof_beats, eof_beats, rows);
    end
    if (unknown_status_data != 0 || unknown_pixel_data != 0) begin
      failed++;
      $display("reset_x: FAIL out_data unknown on %0d pixel and %0d status beats", unknown_pixel_data,
               unknown_status_data);
    end
    if (last_status[15:0] !== STATUS_TAG + 16'(STATUS_REQUESTS - 1)) begin
      failed++;
      $display("reset_x: FAIL the last status beat carries tag %h, not %h", last_status[15:0],
               STATUS_TAG + 16'(STATUS_REQUESTS - 1));
    end

    if (failed == 0) begin
      $display("reset_x: PASS %0d control bits known in every cycle after reset, with %0d pixel and %0d status beats",
               CONTROLS, pixel_beats, status_beats);
    end else begin
      $display("reset_x: FAIL %0d checks failed after reset with traffic", failed);
      $error("control outputs unknown or traffic missing after reset");
    end
    $finish;
  end

endmodule
