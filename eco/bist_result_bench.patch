--- /dev/null
+++ b/tb/ebe_bist_result_tb.sv
@@ -0,0 +1,655 @@
+// BIST result testbench
+`timescale 1ns/1ps
+
+module ebe_bist_result_tb #(
+  parameter int LANES = 32
+);
+
+  localparam int WORD_CYCLES = 64 / LANES;
+  localparam int ROW_WORDS = 128;
+  localparam int ROW_BEATS = 256;
+  localparam int MAX_STRETCHES = 256;
+  localparam int CYCLE_LIMIT = 40000;
+  localparam int MAX_MISSES = 64;
+
+  // Test access port registers
+  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
+  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
+  localparam int STATUS_BITS = 21;
+  localparam logic [31:0] PASS_STATUS = 32'h00_0001;
+  localparam logic [31:0] ABANDONED_STATUS = 32'h1F_FFFF;
+
+  // March C- needs ten accesses to each of 128 words, and in_ready stays low up to 32 cycles longer
+  localparam int MARCH_CYCLES = 10 * 128;
+  localparam int RUN_MARGIN = 32;
+
+  // A one-bit shift_dr from Run-Test/Idle updates with its sixth rising tck edge, a status read captures with its third
+  localparam realtime TCK_PERIOD = 10.0;
+  localparam int UPDATE_EDGE = 6;
+  localparam int CAPTURE_EDGE = 3;
+
+  // The copy is loaded within three tck cycles of the run's end, so a read captured four cycles after it must hold
+  // the result
+  localparam realtime CROSSING_TIME = 4 * TCK_PERIOD;
+
+  // Steps of the tck phase against one clk period
+  localparam int PHASES = 16;
+
+  // Ports
+  logic          clk;
+  logic          rst_n;
+  logic          in_valid;
+  logic          in_ready;
+  logic [63:0]   in_data;
+  logic          in_cfg;
+  logic          in_sof;
+  logic          in_eof;
+  logic          out_valid;
+  logic          out_ready;
+  logic [127:0]  out_data;
+  logic          out_status;
+  logic          out_sol;
+  logic          out_eol;
+  logic          out_sof;
+  logic          out_eof;
+  logic          tck;
+  logic          tms;
+  logic          tdi;
+  logic          tdo;
+  logic          trst_n;
+  logic          test_mode;
+  logic          scan_en;
+  logic [15:0]   scan_in;
+  logic [15:0]   scan_out;
+
+  ebe #(.LANES(LANES)) dut (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .in_valid   (in_valid),
+    .in_ready   (in_ready),
+    .in_data    (in_data),
+    .in_cfg     (in_cfg),
+    .in_sof     (in_sof),
+    .in_eof     (in_eof),
+    .out_valid  (out_valid),
+    .out_ready  (out_ready),
+    .out_data   (out_data),
+    .out_status (out_status),
+    .out_sol    (out_sol),
+    .out_eol    (out_eol),
+    .out_sof    (out_sof),
+    .out_eof    (out_eof),
+    .tck        (tck),
+    .tms        (tms),
+    .tdi        (tdi),
+    .tdo        (tdo),
+    .trst_n     (trst_n),
+    .test_mode  (test_mode),
+    .scan_en    (scan_en),
+    .scan_in    (scan_in),
+    .scan_out   (scan_out)
+  );
+
+  ebe_tap_driver tap (
+    .tck    (tck),
+    .tms    (tms),
+    .tdi    (tdi),
+    .trst_n (trst_n),
+    .tdo    (tdo)
+  );
+
+  // Run settings
+  string        test_name;
+  string        case_name;
+  int           phase;
+  int           offset;
+  int           rerun_after;
+  real          period_ns;
+  realtime      high_time;
+  realtime      low_time;
+  bit           clock_on;
+
+  // Verdict
+  int           checks;
+  int           misses;
+  int           faults;
+  logic [31:0]  key_status;
+  logic [31:0]  last_status;
+
+  // The request under test and the end of the first run that the core took after it
+  realtime      request_time;
+  realtime      run_end_time;
+  longint       run_end_cycle;
+  longint       run_end_length;
+  bit           reset_since_request;
+
+  // Stretches of in_ready low, with the clk edge that first saw it low and the one that first saw it high again
+  longint       cycle;
+  bit           ready_last;
+  longint       fall_cycle;
+  realtime      fall_time;
+  longint       rise_cycle;
+  bit           reset_in_stretch;
+  longint       stretch_fall [MAX_STRETCHES];
+  longint       stretch_rise [MAX_STRETCHES];
+  int           stretch_total;
+
+  // Frame offered during a run, and its beats
+  bit           frame_on;
+  int           frame_sent;
+  longint       sof_cycle;
+  longint       eof_cycle;
+  int           pixel_beats;
+  longint       last_beat_cycle;
+
+  // Core reset during the requested run
+  bit           reset_done;
+  longint       reset_fall_cycle;
+  longint       reset_rise_cycle;
+
+  // Verdict reporting
+  task automatic report(bit ok, string what);
+    checks++;
+    if (ok)
+      $display("bist_result: pass: %s", what);
+    else begin
+      misses++;
+      $display("ERROR %0t ps cycle %0d: bist_result: miss: %s", $realtime, cycle, what);
+      if (misses >= MAX_MISSES)
+        finish_run();
+    end
+  endtask
+
+  task automatic fault(string what);
+    faults++;
+    $display("ERROR %0t ps cycle %0d: bist_result: testbench fault: %s", $realtime, cycle, what);
+  endtask
+
+  task automatic finish_run();
+    misses += tap.errors;
+    if ($isunknown(key_status))
+      key_status = last_status;
+    $display("bist_result: summary case=%s lanes=%0d period_ns=%.4f phase=%0d offset=%0d status=%06h checks=%0d misses=%0d faults=%0d",
+             case_name, LANES, period_ns, phase, offset, key_status[23:0], checks, misses, faults);
+    if (misses == 0 && faults == 0)
+      $display("BENCH PASS");
+    else begin
+      $error("bist_result: %0d of %0d checks missed, %0d testbench faults", misses, checks, faults);
+      $display("BENCH FAIL");
+    end
+    $finish;
+  endtask
+
+  // Core clock
+  initial begin
+    clk = 1'b0;
+    wait (clock_on);
+    forever begin
+      #(low_time);
+      clk = 1'b1;
+      #(high_time);
+      clk = 1'b0;
+    end
+  end
+
+  // Watch in_ready, the input words and the beats at each rising edge
+  always @(posedge clk) begin
+    cycle = cycle + 1;
+    if (rst_n !== 1'b1) begin
+      reset_in_stretch = 1'b1;
+      if (request_time >= 0)
+        reset_since_request = 1'b1;
+    end
+
+    // Close a low stretch, which ends the requested run if it holds a whole march after the request and no core
+    // reset
+    if (in_ready === 1'b1 && !ready_last) begin
+      rise_cycle = cycle;
+      if (stretch_total < MAX_STRETCHES) begin
+        stretch_fall[stretch_total] = fall_cycle;
+        stretch_rise[stretch_total] = cycle;
+        stretch_total++;
+      end
+      if (cycle - fall_cycle >= 8)
+        $display("bist_result: in_ready low from cycle %0d to %0d (%0d cycles)%s", fall_cycle, cycle,
+                 cycle - fall_cycle, reset_in_stretch ? ", across a core reset" : "");
+      if (request_time >= 0 && run_end_time < 0 && !reset_in_stretch
+          && $realtime - (fall_time > request_time ? fall_time : request_time) >= MARCH_CYCLES * period_ns) begin
+        run_end_time = $realtime;
+        run_end_cycle = cycle;
+        run_end_length = cycle - fall_cycle;
+      end
+    end
+    if (in_ready !== 1'b1 && ready_last) begin
+      fall_cycle = cycle;
+      fall_time = $realtime;
+      reset_in_stretch = rst_n !== 1'b1;
+    end
+    ready_last = in_ready === 1'b1;
+
+    // Count the frame's words and pixel beats
+    if (in_valid === 1'b1 && in_ready === 1'b1) begin
+      if (frame_sent == 0)
+        sof_cycle = cycle;
+      frame_sent++;
+      if (frame_sent == ROW_WORDS)
+        eof_cycle = cycle;
+    end
+
+    if (out_valid === 1'b1 && out_ready === 1'b1 && out_status !== 1'b1) begin
+      pixel_beats++;
+      if (pixel_beats == ROW_BEATS)
+        last_beat_cycle = cycle;
+    end
+
+    // Stop a run that hangs
+    if (cycle > CYCLE_LIMIT) begin
+      fault($sformatf("watchdog: the run passed its limit of %0d cycles", CYCLE_LIMIT));
+      finish_run();
+    end
+  end
+
+  // Offer one row of background as a frame, words held until taken
+  always @(negedge clk) begin
+    in_valid = frame_on && frame_sent < ROW_WORDS;
+    in_sof = in_valid && frame_sent == 0;
+    in_eof = in_valid && frame_sent == ROW_WORDS - 1;
+    in_cfg = 1'b0;
+    in_data = 64'd0;
+  end
+
+  // Power-up: both resets, then the idle engine
+  // The driver sets trst_n high at time 0, so the pulse starts 1 ns later to be seen.
+  task automatic power_up();
+    #1;
+    rst_n = 1'b0;
+    tap.assert_reset();
+    repeat (16) @(posedge clk);
+    #(0.4 * period_ns);
+    rst_n = 1'b1;
+    for (int i = 0; i < 64 && in_ready !== 1'b1; i++)
+      @(posedge clk);
+    if (in_ready !== 1'b1)
+      fault("in_ready did not rise within 64 cycles of the power-up reset");
+  endtask
+
+  // Start tck at the run's phase against clk, and keep it running from here on
+  task automatic start_test_clock();
+    @(posedge clk);
+    #(phase * period_ns / PHASES);
+    $display("bist_result: tck starts %.1f ps after a rising clk edge (phase %0d of %0d), its rising edges 5 ns later",
+             1000.0 * phase * period_ns / PHASES, phase, PHASES);
+    tap.idle_cycles(2);
+  endtask
+
+  task automatic idle_until_cycle(longint target);
+    while (cycle < target)
+      tap.idle_cycles(1);
+  endtask
+
+  // Write the request bit
+  // With arm set, the watch for the run taken after the request starts at the Update-DR edge.
+  task automatic write_request(logic value, bit arm, output realtime update_time, output logic captured);
+    logic [31:0] shifted;
+    tap.go_idle();
+    fork
+      tap.shift_dr(1, {31'd0, value}, shifted);
+      begin
+        repeat (UPDATE_EDGE) @(posedge tck);
+        update_time = $realtime;
+        if (arm) begin
+          request_time = $realtime;
+          run_end_time = -1;
+          reset_since_request = 1'b0;
+        end
+      end
+    join
+    captured = shifted[0];
+  endtask
+
+  task automatic select(logic [3:0] instruction);
+    logic [3:0] captured;
+    tap.shift_ir(instruction, captured);
+  endtask
+
+  // One Update-DR writes 0 and the next 1, with BIST_CTRL already selected
+  task automatic request_run(string what, logic previous);
+    realtime zero_time;
+    realtime one_time;
+    logic captured;
+    write_request(1'b0, 1'b0, zero_time, captured);
+    report(captured === previous, $sformatf("%s: BIST_CTRL captured %b before the 0 was written, expected %b", what,
+                                            captured, previous));
+    write_request(1'b1, 1'b1, one_time, captured);
+    $display("bist_result: %s: BIST_CTRL written 0 at %.3f ns and 1 at %.3f ns (cycle %0d)", what, zero_time,
+             one_time, cycle);
+  endtask
+
+  task automatic read_status(output logic [31:0] value, output realtime capture_time, output longint capture_cycle);
+    tap.go_idle();
+    fork
+      tap.shift_dr(STATUS_BITS, 32'd0, value);
+      begin
+        repeat (CAPTURE_EDGE) @(posedge tck);
+        capture_time = $realtime;
+        capture_cycle = cycle;
+      end
+    join
+  endtask
+
+  // Judge one read of BIST_STATUS against the request under test
+  task automatic judge_read(string what, logic [31:0] value, realtime capture_time, longint capture_cycle);
+    bit ok;
+    string expected;
+    string place;
+    last_status = value;
+    if (run_end_time >= 0 && capture_time > run_end_time + CROSSING_TIME) begin
+      ok = value === PASS_STATUS;
+      expected = "000001";
+      place = $sformatf("%0d cycles after the requested run ended", capture_cycle - run_end_cycle);
+    end else if (run_end_time >= 0 && capture_time > run_end_time) begin
+      ok = value === 32'd0 || value === PASS_STATUS;
+      expected = "000000 or 000001";
+      place = $sformatf("%0d cycles after the requested run ended, while done crosses", capture_cycle - run_end_cycle);
+    end else if (reset_since_request) begin
+      ok = value === 32'd0 || value === ABANDONED_STATUS;
+      expected = "000000 or 1fffff, never a pass";
+      place = "after a core reset during the requested run";
+    end else begin
+      ok = value === 32'd0;
+      expected = "000000";
+      place = "before the requested run ended";
+    end
+    report(ok, $sformatf("%s: BIST_STATUS captured at cycle %0d, %s, reads %06h, expected %s", what, capture_cycle,
+                         place, value[23:0], expected));
+  endtask
+
+  // Read BIST_STATUS until a read captured after the crossing allowance, which must hold the result
+  task automatic poll_result(string what, output logic [31:0] value);
+    realtime capture_time;
+    longint capture_cycle;
+    longint deadline;
+    deadline = cycle + 3 * (MARCH_CYCLES + RUN_MARGIN) + 6 * ROW_WORDS * WORD_CYCLES + 1000;
+    select(IR_BIST_STATUS);
+    forever begin
+      read_status(value, capture_time, capture_cycle);
+      judge_read(what, value, capture_time, capture_cycle);
+      if (run_end_time >= 0 && capture_time > run_end_time + CROSSING_TIME)
+        break;
+      if (cycle > deadline) begin
+        report(1'b0, $sformatf("%s: no BIST run ended after the request by cycle %0d, last BIST_STATUS %06h", what,
+                               cycle, value[23:0]));
+        return;
+      end
+    end
+
+    // Read once more well after the run
+    tap.idle_cycles(64);
+    read_status(value, capture_time, capture_cycle);
+    judge_read({what, ", read again"}, value, capture_time, capture_cycle);
+  endtask
+
+  // Cycles that in_ready stayed low for a run on the idle engine
+  task automatic calibrate(output longint length);
+    logic [31:0] value;
+    select(IR_BIST_CTRL);
+    request_run("calibration run", 1'b0);
+    poll_result("calibration run", value);
+    length = run_end_length;
+    report(length >= MARCH_CYCLES && length <= MARCH_CYCLES + RUN_MARGIN,
+           $sformatf("calibration run: in_ready low for %0d cycles, a March C- run takes %0d to %0d", length,
+                     MARCH_CYCLES, MARCH_CYCLES + RUN_MARGIN));
+  endtask
+
+  // Request run 1, and return the clk edge that first saw in_ready low and its time
+  task automatic start_run_one(logic previous, output longint first_low, output realtime first_low_time);
+    realtime requested;
+    select(IR_BIST_CTRL);
+    request_run("run 1", previous);
+    requested = request_time;
+    for (int i = 0; i < 20 && !(fall_time > requested && in_ready !== 1'b1); i++)
+      tap.idle_cycles(1);
+    first_low = fall_cycle;
+    first_low_time = fall_time;
+    if (!(fall_time > requested))
+      fault("in_ready did not fall within 20 tck cycles of the request for run 1");
+    else
+      $display("bist_result: run 1 started, in_ready first seen low at cycle %0d", first_low);
+  endtask
+
+  // Write 0 and then 1 with the Update-DR of the 1 at a given time, tck held low in Run-Test/Idle for less than one
+  // period beforehand
+  task automatic aimed_request(string what, realtime aim_time);
+    realtime start_time;
+    start_time = aim_time - ((2 * UPDATE_EDGE - 1) * TCK_PERIOD + TCK_PERIOD / 2);
+    if (start_time < $realtime) begin
+      fault($sformatf("%s: the Update-DR was aimed at %.3f ns, too soon to write 0 and 1 before it", what, aim_time));
+      return;
+    end
+    while ($realtime + TCK_PERIOD <= start_time)
+      tap.idle_cycles(1);
+    #(start_time - $realtime);
+    request_run(what, 1'b1);
+    if (request_time - aim_time > 0.25 * period_ns || aim_time - request_time > 0.25 * period_ns)
+      fault($sformatf("%s: the Update-DR came at %.3f ns, aimed at %.3f ns", what, request_time, aim_time));
+  endtask
+
+  // First rise of in_ready after a clk edge, or -1
+  function automatic longint first_rise_after(longint edge_cycle);
+    for (int i = 0; i < stretch_total; i++)
+      if (stretch_rise[i] > edge_cycle)
+        return stretch_rise[i];
+    return -1;
+  endfunction
+
+  // Case rerun: 0 and 1 written again while run 1 is in progress
+  task automatic run_rerun();
+    logic [31:0] value;
+    longint first_low;
+    realtime first_low_time;
+    longint length;
+    start_test_clock();
+    start_run_one(1'b0, first_low, first_low_time);
+    while ($realtime + (UPDATE_EDGE - 0.5) * TCK_PERIOD < first_low_time + rerun_after * period_ns)
+      tap.idle_cycles(1);
+    request_run("rerun", 1'b1);
+    if (in_ready === 1'b1 || rise_cycle > first_low)
+      fault($sformatf("the rerun was requested at cycle %0d, but in_ready had risen at cycle %0d, so run 1 was over",
+                      cycle, rise_cycle));
+    else
+      $display("bist_result: rerun requested, 1 written %.2f cycles after run 1 started", (request_time - first_low_time) / period_ns);
+    poll_result("rerun", value);
+    key_status = value;
+    length = run_end_cycle - first_low;
+    if (run_end_time >= 0)
+      report(length >= 2 * MARCH_CYCLES && length <= 2 * (MARCH_CYCLES + RUN_MARGIN),
+             $sformatf("rerun: in_ready low for %0d cycles from run 1's start, two runs back to back take %0d to %0d",
+                       length, 2 * MARCH_CYCLES, 2 * (MARCH_CYCLES + RUN_MARGIN)));
+  endtask
+
+  // Case end: 0 and 1 written around the end of run 1, the Update-DR of the 1 offset cycles after the clk edge that
+  // first sees in_ready high again, plus the phase's fraction of a period
+  task automatic run_end();
+    logic [31:0] value;
+    longint one_run;
+    longint first_low;
+    realtime first_low_time;
+    longint run_one_end;
+    longint seen_end;
+    start_test_clock();
+    calibrate(one_run);
+    start_run_one(1'b1, first_low, first_low_time);
+    run_one_end = first_low + one_run;
+    aimed_request("new request", first_low_time + (one_run + offset + real'(phase) / PHASES) * period_ns);
+    $display("bist_result: new request %.2f cycles after the predicted end of run 1 at cycle %0d",
+             (request_time - first_low_time) / period_ns - one_run, run_one_end);
+    poll_result("new request", value);
+    key_status = value;
+    seen_end = first_rise_after(first_low);
+    $display("bist_result: in_ready first rose after run 1 at cycle %0d, the requested run ended at cycle %0d after %0d cycles low",
+             seen_end, run_end_cycle, run_end_length);
+    if (seen_end >= 0 && seen_end < run_end_cycle && seen_end != run_one_end)
+      fault($sformatf("run 1 ended at cycle %0d, the calibration predicted %0d", seen_end, run_one_end));
+  endtask
+
+  // Core reset in the middle of the requested run, which starts once the frame's last beat has left
+  task automatic reset_during_run();
+    longint aim;
+    wait (pixel_beats >= ROW_BEATS);
+    aim = last_beat_cycle + MARCH_CYCLES / 2;
+    while (cycle < aim)
+      @(posedge clk);
+    report(in_ready !== 1'b1 && fall_cycle == eof_cycle + 1,
+           $sformatf("in_ready low from the edge after the in_eof word (cycle %0d) until the core reset at cycle %0d: low since cycle %0d, now %b",
+                     eof_cycle + 1, cycle, fall_cycle, in_ready));
+    if (run_end_time >= 0 || request_time < 0)
+      fault("the core reset did not come during the requested run");
+    @(posedge clk);
+    #(0.3 * period_ns);
+    rst_n = 1'b0;
+    reset_fall_cycle = cycle;
+    repeat (8) @(posedge clk);
+    #(0.6 * period_ns);
+    rst_n = 1'b1;
+    reset_rise_cycle = cycle;
+    reset_done = 1'b1;
+    $display("bist_result: core reset from cycle %0d to %0d, %0d cycles after the frame's last beat", reset_fall_cycle,
+             reset_rise_cycle, reset_fall_cycle - last_beat_cycle);
+  endtask
+
+  // Case reset: as case end with a frame offered during run 1, then a core reset during the requested run
+  task automatic run_reset();
+    logic [31:0] value;
+    realtime capture_time;
+    longint capture_cycle;
+    longint one_run;
+    longint first_low;
+    realtime first_low_time;
+    longint read_until;
+    start_test_clock();
+    calibrate(one_run);
+    start_run_one(1'b1, first_low, first_low_time);
+    idle_until_cycle(first_low + 64);
+    frame_on = 1'b1;
+    aimed_request("new request", first_low_time + (one_run + offset + real'(phase) / PHASES) * period_ns);
+    $display("bist_result: new request %.2f cycles after the predicted end of run 1 at cycle %0d",
+             (request_time - first_low_time) / period_ns - one_run, first_low + one_run);
+
+    fork
+      reset_during_run();
+    join_none
+
+    // Read through the reset and for two runs' time after it
+    select(IR_BIST_STATUS);
+    value = 32'd0;
+    read_until = -1;
+    while (read_until < 0 || cycle < read_until) begin
+      read_status(value, capture_time, capture_cycle);
+      judge_read("core reset during the requested run", value, capture_time, capture_cycle);
+      if (reset_done && read_until < 0)
+        read_until = reset_rise_cycle + 2 * (MARCH_CYCLES + RUN_MARGIN) + 100;
+      if (cycle > CYCLE_LIMIT - 4000) begin
+        fault("the core reset never came");
+        return;
+      end
+    end
+    key_status = value;
+
+    // The frame was taken as run 1 ended
+    report(sof_cycle == first_rise_after(first_low),
+           $sformatf("the frame's in_sof word offered during run 1 was taken at cycle %0d, in_ready first rose at cycle %0d",
+                     sof_cycle, first_rise_after(first_low)));
+    report(pixel_beats == ROW_BEATS, $sformatf("the frame gave %0d pixel beats, expected %0d", pixel_beats, ROW_BEATS));
+
+    // The run was abandoned, so in_ready rises soon after the reset and stays high
+    report(first_rise_after(reset_fall_cycle) > 0 && first_rise_after(reset_fall_cycle) <= reset_rise_cycle + 32
+           && in_ready === 1'b1,
+           $sformatf("in_ready first high at cycle %0d after the core reset that ended at cycle %0d, expected within 32 cycles and no run after it",
+                     first_rise_after(reset_fall_cycle), reset_rise_cycle));
+
+    // A new request runs and passes
+    select(IR_BIST_CTRL);
+    request_run("request after the core reset", 1'b1);
+    poll_result("request after the core reset", value);
+  endtask
+
+  initial begin
+    // Settle every input and bench variable
+    rst_n = 1'b1;
+    in_valid = 1'b0;
+    in_data = '0;
+    in_cfg = 1'b0;
+    in_sof = 1'b0;
+    in_eof = 1'b0;
+    out_ready = 1'b1;
+    test_mode = 1'b0;
+    scan_en = 1'b0;
+    scan_in = '0;
+    clock_on = 1'b0;
+    checks = 0;
+    misses = 0;
+    faults = 0;
+    key_status = 'x;
+    last_status = 'x;
+    request_time = -1;
+    run_end_time = -1;
+    run_end_cycle = -1;
+    run_end_length = -1;
+    reset_since_request = 1'b0;
+    cycle = 0;
+    ready_last = 1'b0;
+    fall_cycle = 0;
+    fall_time = 0;
+    rise_cycle = 0;
+    reset_in_stretch = 1'b1;
+    stretch_total = 0;
+    frame_on = 1'b0;
+    frame_sent = 0;
+    sof_cycle = -1;
+    eof_cycle = -1;
+    pixel_beats = 0;
+    last_beat_cycle = -1;
+    reset_done = 1'b0;
+    reset_fall_cycle = -1;
+    reset_rise_cycle = -1;
+
+    // Read the run's plusargs
+    test_name = "";
+    case_name = "rerun";
+    phase = 0;
+    offset = 8;
+    rerun_after = 400;
+    period_ns = 0.7407;
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("case=%s", case_name));
+    void'($value$plusargs("phase=%d", phase));
+    void'($value$plusargs("offset=%d", offset));
+    void'($value$plusargs("rerun_after=%d", rerun_after));
+    void'($value$plusargs("period_ns=%f", period_ns));
+
+    // Split the period into whole picoseconds
+    high_time = $floor(period_ns * 500.0) / 1000.0;
+    low_time = period_ns - high_time;
+    clock_on = 1'b1;
+    $display("test %s, case %s, phase %0d of %0d, offset %0d, clock period %.4f ns, %0d lanes", test_name, case_name,
+             phase, PHASES, offset, period_ns, LANES);
+    if (test_name != "bist_result") begin
+      fault($sformatf("this bench runs +test=bist_result, not '%s'", test_name));
+      finish_run();
+    end
+    if (phase < 0 || phase >= PHASES) begin
+      fault($sformatf("+phase=%0d is outside 0 to %0d", phase, PHASES - 1));
+      finish_run();
+    end
+
+    power_up();
+    case (case_name)
+      "rerun": run_rerun();
+      "end":   run_end();
+      "reset": run_reset();
+      default: fault($sformatf("unknown case %s", case_name));
+    endcase
+    finish_run();
+  end
+
+endmodule
