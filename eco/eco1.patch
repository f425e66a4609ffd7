--- a/model/ebe_model.py
+++ b/model/ebe_model.py
@@ -29,6 +29,7 @@
 OPCODE_WRITE = 1
 OPCODE_STATUS = 2
 REGISTER_COUNT = 7
+HELD_LIMIT = 255
 
 WELL_FORMED, BAD_HEADER, BAD_RANGE, TRUNCATED = range(4)
 
@@ -256,9 +257,36 @@
         return f"{flags:02x}{self.data:032x}"
 
 
-def status_data(tag, opcode, count, result, frames, malformed, markers):
+def status_data(tag, opcode, count, result, frames, malformed, markers, held=0):
     return (tag | (opcode << 16) | (count << 20) | (result << 24)
-            | (frames << 32) | (malformed << 48) | (markers << 56))
+            | (frames << 32) | (malformed << 48) | (markers << 56) | (held << 64))
+
+
+# Held output cycles
+
+def held_fields(cycles):
+    """Bits [71:64] of each beat in a trace of (out_valid, out_ready, in_reset, offered) clk cycles."""
+    count = 0
+    holding = False
+    fields = []
+    for valid, ready, in_reset, offered in cycles:
+        if in_reset:
+            count = 0
+            holding = False
+            continue
+
+        # a beat is loaded only when the port is empty or its beat leaves
+        if offered:
+            if holding or not valid:
+                raise ValueError("a beat is offered while out_valid is low or the previous beat is still held")
+            fields.append(count)
+        elif valid and not holding:
+            raise ValueError("out_valid is high after a transfer with no new beat offered")
+
+        holding = bool(valid and not ready)
+        if holding:
+            count = min(count + 1, HELD_LIMIT)
+    return fields
 
 
 def beat_words(gray_row):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -241,6 +241,25 @@
     assert run[4, 4] == 255 and run[5, 4] == 1 and run[6, 4] == 2
 
 
+def test_tall_stripe_grays():
+    # Figures typed into the testbench's stripe frame
+    bitmap = blank(66, 128)
+    bitmap[:, 10:19] = 1
+    bitmap[65, 19] = 1
+    config = m.config_from_fields(bias=[0] * 16 + [-8] * 16)
+    gray = m.gray_frame(bitmap, config)
+    middle = [0, 0, 8] + [15] * 7 + [8, 0]
+    assert list(gray[0, 8:20]) == [0, 0] + [8] * 9 + [0]
+    assert all(list(gray[y, 8:20]) == middle for y in range(1, 64))
+    assert list(gray[64, 8:20]) == middle[:10] + [10, 0]
+    assert list(gray[65, 8:20]) == [0, 0] + [8] * 8 + [10, 8]
+    assert not gray[:, :8].any() and not gray[:, 20:].any()
+    assert config.registers[2] == config.registers[3] == 0x1818181818181818
+
+    # the run of column 18 passes 64 above row 64, where the pixel reads it
+    assert m.column_run(bitmap)[63, 18] == 64
+
+
 def test_column_run_matches_window():
     rng = np.random.default_rng(3)
     bitmap = (rng.random((40, 60)) < 0.5).astype(np.uint8)
@@ -366,6 +385,71 @@
     assert pixels[-1].complete == (1 << 31) | (769 << 20) | 1023
 
 
+# Held output cycles
+
+# One letter a cycle: n and N offer a new beat with out_ready high and low, h and t keep it with out_ready low
+# and high, - and _ leave out_valid low with out_ready high and low, and r is a cycle of core reset.
+CYCLE_CODES = {
+    "n": (1, 1, 0, 1),
+    "N": (1, 0, 0, 1),
+    "h": (1, 0, 0, 0),
+    "t": (1, 1, 0, 0),
+    "-": (0, 1, 0, 0),
+    "_": (0, 0, 0, 0),
+    "r": (0, 1, 1, 0),
+}
+
+
+def trace(pattern):
+    return [CYCLE_CODES[code] for code in pattern.replace(" ", "")]
+
+
+def test_held_cycles_need_valid_without_ready():
+    assert m.held_fields(trace("Nhht __-_ n")) == [0, 3]
+    assert m.held_fields(trace("n - _ _ n")) == [0, 0]
+
+
+def test_beat_waits_count_toward_later_beats():
+    assert m.held_fields(trace("Nt Nht n Nhhh t n")) == [0, 1, 3, 3, 7]
+
+
+def test_back_to_back_beats():
+    assert m.held_fields(trace("nnnN htN t n")) == [0, 0, 0, 0, 2, 3]
+
+
+@pytest.mark.parametrize("held", [1, 254, 255, 256, 300, 511, 512, 1000])
+def test_held_count_saturates(held):
+    pattern = "N" + "h" * (held - 1) + "t" + "n"
+    assert m.held_fields(trace(pattern)) == [0, min(held, 255)]
+
+
+def test_held_count_stays_at_limit():
+    pattern = "N" + "h" * 299 + "t" + "Nt" * 20 + "n"
+    assert m.held_fields(trace(pattern))[1:] == [255] * 21
+
+
+def test_core_reset_clears_held_count():
+    assert m.held_fields(trace("Nhhh t rrrr n")) == [0, 0]
+    assert m.held_fields(trace("Nhhh rrrr Nh t n")) == [0, 0, 2]
+
+
+def test_held_count_survives_idle_stretches():
+    # BIST and the test access port reset reach the count only as idle output cycles
+    pattern = "Nhhht" + "-" * 1500 + "_" * 1500 + "Nt n"
+    assert m.held_fields(trace(pattern)) == [0, 4, 5]
+
+
+@pytest.mark.parametrize("pattern", ["Nn", "N hN", "- _ t", "nt", "r t"])
+def test_trace_that_breaks_the_handshake_is_refused(pattern):
+    with pytest.raises(ValueError):
+        m.held_fields(trace(pattern))
+
+
+def test_status_beat_carries_held_count():
+    beat = m.Beat(1, 0, 0, 0, 0, m.status_data(0x00C3, 2, 0, 0, 7, 1, 2, held=0xA5), ())
+    assert beat.line() == "10" + "0" * 14 + "a5" + "02010007" + "000200c3"
+
+
 # Generated cases
 
 @pytest.mark.parametrize("name", sorted(path.name for path in CASES.glob("*") if path.is_dir()))
--- a/rtl/ebe_framer.sv
+++ b/rtl/ebe_framer.sv
@@ -188,6 +188,18 @@
     end
   end
 
+  // held output cycles since the core reset, saturating at 255
+
+  logic [7:0] held_count;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      held_count <= '0;
+    end else if (out_valid && !out_ready && held_count != 8'hff) begin
+      held_count <= held_count + 8'd1;
+    end
+  end
+
   // output register
 
   // A copy of out_valid forms the hold select of the data bits, so that
@@ -204,7 +216,7 @@
       end else if (beat_ready) begin
         out_data <= beat_data;
       end else begin
-        out_data <= {64'd0, status_head};
+        out_data <= {56'd0, held_count, status_head};
       end
     end
   end
--- a/tb/ebe_tap_driver.sv
+++ b/tb/ebe_tap_driver.sv
@@ -162,6 +162,13 @@
     end
   endtask
 
+  // Cycles that stay in Test-Logic-Reset
+  task automatic reset_cycles(input int count);
+    logic sampled;
+    for (int i = 0; i < count; i++)
+      step(1'b1, 1'b0, sampled);
+  endtask
+
   // Scan with a stop in Pause after the first part
   task automatic scan_paused(input bit instruction, input int length, input int first_part,
                              input logic [31:0] value, output logic [31:0] captured);
--- a/tb/ebe_tb.sv
+++ b/tb/ebe_tb.sv
@@ -11,12 +11,17 @@
   localparam int ROW_BEATS = 256;
   localparam int LATENCY_LIMIT = 20;
 
-  localparam int MAX_WORDS = 8192;
-  localparam int MAX_BEATS = 8192;
+  localparam int MAX_WORDS = 16384;
+  localparam int MAX_BEATS = 32768;
   localparam int MAX_STATUS = 1024;
   localparam int MAX_ERRORS = 20;
   localparam int STALL_LIMIT = 6000;
   localparam int QUIET_CYCLES = 300;
+  localparam int MAX_REQUESTS = 256;
+
+  // Held output cycles in status bits [71:64]
+  localparam int HELD_LIMIT = 255;
+  localparam int RESET_EDGES = 4;
 
   // Test access port registers
   localparam logic [31:0] IDCODE = 32'h1EB5E001;
@@ -28,6 +33,7 @@
 
   // March C- needs ten accesses to each of 128 words of a single-port macro
   localparam int MARCH_CYCLES = 10 * 128;
+  localparam int RUN_MARGIN = 32;
   localparam int BACKGROUND_CYCLES = 6 * ROW_WORDS * WORD_CYCLES;
 
   // Ports
@@ -156,6 +162,44 @@
   bit           pixel_figures;
   longint       cycle_limit;
 
+  // Held cycle monitor
+  int           held_count;
+  longint       held_total;
+  int           held_reset_edges;
+  bit           held_last;
+  int           offer_field;
+  longint       offer_cycle;
+  bit           offer_held;
+  int           hold_left;
+  int           ready_low_percent;
+  int           held_checked;
+  int           held_nonzero;
+  int           held_saturated;
+  int           held_waited;
+  int           status_field [MAX_STATUS];
+  longint       status_offer [MAX_STATUS];
+
+  // Status requests made by the testbench
+  logic [67:0]  request_words [MAX_REQUESTS];
+  logic [135:0] request_expect [MAX_REQUESTS];
+  int           request_place [MAX_REQUESTS];
+  int           request_planned [MAX_REQUESTS];
+  int           request_field [MAX_REQUESTS];
+  longint       request_taken [MAX_REQUESTS];
+  int           request_total;
+  int           request_next;
+  int           request_seen;
+  bit           offered_request;
+
+  // in_ready around a BIST run
+  bit           ready_seen;
+  longint       ready_fall_cycle;
+  longint       ready_rise_cycle;
+
+  // Pixel beats of testbench frames are not timed, and test mode drives the ports from its own task
+  bit           latency_on;
+  bit           ports_manual;
+
   // Reset observation
   bit           reset_applied;
   int           edges_low;
@@ -174,6 +218,8 @@
 
   task automatic finish_run();
     errors += tap.errors;
+    $display("held field: %0d status beats checked, %0d nonzero, %0d at %0d, %0d held while offered; %0d held cycles since the last core reset",
+             held_checked, held_nonzero, held_saturated, HELD_LIMIT, held_waited, held_total);
     $display("%s: %0d errors at %0t ps, cycle %0d", test_name, errors, $realtime, cycle);
     if (errors == 0)
       $display("BENCH PASS");
@@ -348,10 +394,12 @@
   // Sample both streams at the rising edge
   always @(posedge clk) begin
     cycle = cycle + 1;
+    watch_held();
     watch_reset();
     if (counting) begin
       take_input();
       watch_output();
+      watch_ready();
     end
     if (stream_on && cycle - last_progress > STALL_LIMIT)
       fail_stalled();
@@ -362,12 +410,45 @@
   end
 
   task automatic fail_stalled();
-    fail($sformatf("no transfer for %0d cycles: %0d of %0d words sent, %0d of %0d pixel beats and %0d of %0d status beats received, in_ready %b out_valid %b",
-                   STALL_LIMIT, sent, word_total, pixel_seen, pixel_total, status_seen, status_total,
-                   in_ready, out_valid));
+    fail($sformatf("no transfer for %0d cycles: %0d of %0d words and %0d of %0d testbench requests sent, %0d of %0d pixel beats and %0d of %0d status beats received, in_ready %b out_valid %b",
+                   STALL_LIMIT, sent, word_total, request_next, request_total, pixel_seen, pixel_total,
+                   status_seen + request_seen, status_total + request_total, in_ready, out_valid));
     finish_run();
   endtask
 
+  // Held cycles at the ports, counted as the status field counts them
+  // The count is cleared only after rst_n has been low for RESET_EDGES edges. Until then the core may still
+  // load and hold a beat, and such a beat carries the count from before the reset.
+  task automatic watch_held();
+    if (rst_n === 1'b0)
+      held_reset_edges++;
+    else
+      held_reset_edges = 0;
+    if (held_reset_edges >= RESET_EDGES) begin
+      held_count = 0;
+      held_total = 0;
+      held_last = 1'b0;
+      return;
+    end
+
+    // A beat on the port after a transfer or an empty cycle is newly offered
+    if (out_valid === 1'b1 && !held_last) begin
+      offer_field = held_count;
+      offer_cycle = cycle;
+      offer_held = 1'b0;
+    end
+
+    held_last = out_valid === 1'b1 && out_ready === 1'b0;
+    if (held_last) begin
+      offer_held = 1'b1;
+      held_total++;
+      if (held_count < HELD_LIMIT)
+        held_count++;
+      if (hold_left > 0)
+        hold_left--;
+    end
+  endtask
+
   // Reset rules at the ports
   task automatic watch_reset();
     if (!reset_applied)
@@ -391,6 +472,14 @@
     end
   endtask
 
+  task automatic watch_ready();
+    if (ready_seen && in_ready === 1'b0)
+      ready_fall_cycle = cycle;
+    if (!ready_seen && in_ready === 1'b1)
+      ready_rise_cycle = cycle;
+    ready_seen = in_ready === 1'b1;
+  endtask
+
   task automatic take_input();
     if (!(in_valid && in_ready))
       return;
@@ -398,6 +487,14 @@
       fail("testbench fault: a transfer with no word offered");
       return;
     end
+    if (offered_request) begin
+      request_taken[request_next] = cycle;
+      request_next++;
+      offered = 1'b0;
+      offered_request = 1'b0;
+      last_progress = cycle;
+      return;
+    end
     word_cycle[sent] = cycle;
     sent++;
     offered = 1'b0;
@@ -448,15 +545,54 @@
                    expected[135:128], expected[127:0], got[135:128], got[127:0], detail));
   endtask
 
+  // Status beat against its expected entry, with bits [71:64] from the held cycle monitor
+  task automatic check_status(string list, int index, logic [135:0] entry, logic [135:0] got, output bit matched);
+    logic [135:0] expected;
+    expected = entry;
+    expected[71:64] = 8'(offer_field);
+    held_checked++;
+    if (offer_field != 0)
+      held_nonzero++;
+    if (offer_field == HELD_LIMIT)
+      held_saturated++;
+    if (offer_held)
+      held_waited++;
+    matched = got === expected;
+    if (matched)
+      return;
+    if ({got[135:72], got[63:0]} === {expected[135:72], expected[63:0]})
+      fail($sformatf("%s beat %0d: held field %0d, expected %0d held cycles before its first offer at cycle %0d",
+                     list, index, got[71:64], expected[71:64], offer_cycle));
+    else
+      report_mismatch(list, index, expected, got, 1'b0);
+  endtask
+
+  task automatic take_request(logic [135:0] beat);
+    bit matched;
+    int predicted;
+    predicted = request_planned[request_seen];
+    check_status("testbench request status", request_seen, request_expect[request_seen], beat, matched);
+    request_field[request_seen] = beat[71:64];
+    if (predicted >= 0 && predicted != offer_field)
+      fail($sformatf("status request %0d of the testbench: the hold plan gives %0d held cycles before its beat, the port monitor counted %0d",
+                     request_seen, predicted, offer_field));
+    if (predicted >= 0 || request_seen % 8 == 0)
+      $display("status request %0d of the testbench (tag %04h) taken at cycle %0d, beat at cycle %0d: held field %0d, monitor %0d%s",
+               request_seen, beat[15:0], request_taken[request_seen], cycle, beat[71:64], offer_field,
+               predicted >= 0 ? $sformatf(", planned %0d", predicted) : "");
+    request_seen++;
+  endtask
+
   task automatic take_beat(logic [135:0] beat);
+    bit matched;
     last_progress = cycle;
     if (pre_phase) begin
       if (beat[132]) begin
         if (pre_status_seen >= pre_status_total)
           fail($sformatf("status beat %032h before the reset is beyond the interrupted frame's %0d status beats",
                          beat[127:0], pre_status_total));
-        else if (beat !== pre_status_expect[pre_status_seen])
-          report_mismatch("pre-reset status", pre_status_seen, pre_status_expect[pre_status_seen], beat, 1'b0);
+        else
+          check_status("pre-reset status", pre_status_seen, pre_status_expect[pre_status_seen], beat, matched);
         pre_status_seen++;
       end else begin
         if (pre_pixel_seen >= pre_pixel_total)
@@ -470,14 +606,20 @@
     end
 
     if (beat[132]) begin
+      if (request_seen < request_total && request_place[request_seen] <= status_seen) begin
+        take_request(beat);
+        return;
+      end
       if (status_seen >= status_total)
         fail($sformatf("extra status beat %032h, all %0d expected ones already received", beat[127:0],
                        status_total));
       else begin
-        if (beat !== status_expect[status_seen])
-          report_mismatch("status", status_seen, status_expect[status_seen], beat, 1'b0);
-        else if (status_total <= 32 || status_seen % 32 == 0)
-          $display("status beat %0d at cycle %0d: %016h", status_seen, cycle, beat[63:0]);
+        check_status("status", status_seen, status_expect[status_seen], beat, matched);
+        status_field[status_seen] = beat[71:64];
+        status_offer[status_seen] = offer_cycle;
+        if (matched && (status_total <= 32 || status_seen % 32 == 0))
+          $display("status beat %0d at cycle %0d: %016h, held field %0d", status_seen, cycle, beat[63:0],
+                   beat[71:64]);
       end
       status_seen++;
       return;
@@ -491,7 +633,8 @@
     end
     if (beat !== pixel_expect[pixel_seen])
       report_mismatch("pixel", pixel_seen, pixel_expect[pixel_seen], beat, 1'b1);
-    check_latency(pixel_seen);
+    if (latency_on)
+      check_latency(pixel_seen);
     if (pixel_seen == 0) begin
       first_pixel_cycle = cycle;
       first_pixel_time = $realtime;
@@ -574,10 +717,12 @@
     return 17 + next_random() % 64;
   endfunction
 
-  // Backpressure in segments: ready, random, or held low
+  // Backpressure in segments: ready, random, or held low; or low in a set share of cycles
   function automatic logic next_ready();
     if (ready_mode == 0)
       return 1'b1;
+    if (ready_mode == 3)
+      return (next_random() % 100) >= ready_low_percent;
     if (segment_left == 0) begin
       segment_kind = next_random() % 3;
       case (segment_kind)
@@ -597,15 +742,25 @@
     endcase
   endfunction
 
-  // Drive both streams at the falling edge
-  always @(negedge clk) begin
-    if (stream_on && !offered && sent < word_total) begin
+  // Drive both streams at the falling edge, with the testbench's status requests ahead of the case's next word
+  always @(negedge clk)
+    if (!ports_manual)
+      drive_ports();
+
+  task automatic drive_ports();
+    if (!offered && (request_next < request_total || (stream_on && sent < word_total))) begin
       if (gap_left > 0)
         gap_left--;
-      else
+      else begin
         offered = 1'b1;
+        offered_request = request_next < request_total;
+      end
     end
-    if (offered) begin
+    if (offered && offered_request) begin
+      in_valid = 1'b1;
+      {in_cfg, in_sof, in_eof} = request_words[request_next][66:64];
+      in_data = request_words[request_next][63:0];
+    end else if (offered) begin
       in_valid = 1'b1;
       {in_cfg, in_sof, in_eof} = input_words[sent][66:64];
       in_data = input_words[sent][63:0];
@@ -615,7 +770,9 @@
       in_data = {next_random(), next_random()};
     end
     out_ready = next_ready();
-  end
+    if (hold_left > 0)
+      out_ready = 1'b0;
+  endtask
 
   // Power-up: both resets, the stream offered throughout
   task automatic power_up();
@@ -643,8 +800,22 @@
     rst_n = 1'b1;
   endtask
 
+  // Status request made by the testbench, its beat expected after a number of the case's status beats
+  task automatic queue_request(logic [15:0] tag, int place, int planned, logic [31:0] counts);
+    if (request_total >= MAX_REQUESTS) begin
+      fail("testbench fault: more than MAX_REQUESTS status requests");
+      return;
+    end
+    request_words[request_total] = {4'b0100, 4'd2, 4'd0, 8'd0, 32'd0, tag};
+    request_expect[request_total] = {8'h10, 56'd0, 8'd0, counts, 8'd0, 4'd0, 4'd2, tag};
+    request_place[request_total] = place;
+    request_planned[request_total] = planned > HELD_LIMIT ? HELD_LIMIT : planned;
+    request_field[request_total] = -1;
+    request_total++;
+  endtask
+
   task automatic wait_stream_done();
-    wait (sent == word_total && pixel_seen >= pixel_total && status_seen >= status_total);
+    wait (sent == word_total && pixel_seen >= pixel_total && status_seen >= status_total && request_seen >= request_total);
     repeat (QUIET_CYCLES) @(posedge clk);
     $display("stream done: %0d words, %0d pixel beats, %0d status beats; latency held to %0d cycles on %0d beats, %0d beats after backpressure not held",
              sent, pixel_seen, status_seen, LATENCY_LIMIT, latency_checked, latency_skipped);
@@ -693,6 +864,9 @@
   // Core reset in mid-traffic
   task automatic run_reset();
     int reset_after;
+    int held_before;
+    int first_hold;
+    longint rise_cycle;
     int extra_cycles;
     int low_cycles;
     real fall_fraction;
@@ -713,23 +887,40 @@
     ready_mode = (seed % 2 == 0) ? 1 : 0;
     pre_phase = 1'b1;
     stream_on = 1'b1;
+
+    // Hold the first beat, so that the reset has a held count to clear
+    hold_left = 12 + seed % 7;
     power_up();
 
     wait (sent > reset_after);
     repeat (extra_cycles) @(posedge clk);
     #(fall_fraction * period_ns);
     rst_n = 1'b0;
+    held_before = held_count;
     ready_mode = 0;
     out_ready = 1'b1;
-    $display("rst_n falls %0d cycles and %.2f of a period after line %0d, with %0d words sent, held low %0d cycles",
-             extra_cycles, fall_fraction, reset_after, sent, low_cycles);
+    $display("rst_n falls %0d cycles and %.2f of a period after line %0d, with %0d words sent and %0d held cycles counted, held low %0d cycles",
+             extra_cycles, fall_fraction, reset_after, sent, held_before, low_cycles);
     repeat (low_cycles) @(posedge clk);
+
+    // Offer two status requests in place of the next word, the first to be held for a planned time
+    // The word is withdrawn only now, because until the core is in reset it may still transfer.
+    first_hold = 3 + seed % 5;
+    offered = 1'b0;
+    gap_left = 1;
+    queue_request(16'hE500 + 16'(seed), 0, 0, 32'd0);
+    queue_request(16'hE510 + 16'(seed), 0, first_hold, 32'd0);
+    hold_left = first_hold;
     #(rise_fraction * period_ns);
     rst_n = 1'b1;
     pre_phase = 1'b0;
     $display("rst_n rises %.2f of a period after an edge: %0d words sent; before the reset %0d of %0d pixel beats and %0d of %0d status beats came out",
              rise_fraction, sent, pre_pixel_seen, pre_pixel_total, pre_status_seen, pre_status_total);
+    rise_cycle = cycle;
     wait_stream_done();
+    $display("the first status request was taken %0d cycles after rst_n rose", request_taken[0] - rise_cycle);
+    if (held_before == 0)
+      fail("no held cycle came before the reset, so the clear of the held count went untested");
   endtask
 
   task automatic expect_value(string what, logic [31:0] got, logic [31:0] expected);
@@ -771,7 +962,12 @@
     int frame_b_first;
     int frame_a_last;
     int gap;
+    int held_at_trst;
+    int first_request;
+    int after_bist;
+    logic [31:0] counts;
     longint reset_cycle;
+    longint requested;
 
     load_case("bist");
     request_after = meta_value("tests/cases/bist/meta.txt", "bist_request_after_word");
@@ -790,6 +986,9 @@
     end
     gap_mode = 0;
     ready_mode = 0;
+
+    // Hold the first beat, so that BIST and trst_n have a held count to keep
+    hold_left = 40;
     power_up();
 
     // Identification and bypass
@@ -833,7 +1032,8 @@
     // Test access port reset with tck stopped, during frame B
     tap.stop_in_shift_dr(3);
     tap.assert_reset();
-    $display("trst_n pulsed at cycle %0d with %0d words sent", cycle, sent);
+    held_at_trst = held_count;
+    $display("trst_n pulsed at cycle %0d with %0d words sent and %0d held cycles counted", cycle, sent, held_at_trst);
     tap.shift_dr(32, 32'd0, captured);
     expect_value("IDCODE after trst_n", captured, IDCODE);
     tap.shift_ir(IR_BIST_STATUS, instruction);
@@ -843,7 +1043,29 @@
     tap.shift_dr(1, 32'd0, captured);
     expect_value("BIST request after trst_n", captured, 32'd0);
 
+    // Two status requests after the stream, the first held for a planned time
+    wait (sent == word_total && pixel_seen >= pixel_total && status_seen >= status_total);
+    counts = status_expect[status_total - 1][63:32];
+    first_request = request_total;
+    queue_request(16'hB170, status_total, held_count, counts);
+    queue_request(16'hB171, status_total, held_count + 9, counts);
+    hold_left = 9;
     wait_stream_done();
+
+    // The status beats after the BIST and after trst_n carry the count from before them
+    after_bist = 0;
+    for (int i = 0; i < status_total; i++)
+      if (status_offer[i] > word_cycle[frame_a_last + 1] && status_field[i] > 0)
+        after_bist++;
+    if (after_bist == 0)
+      fail("no status beat after the BIST carried a held count, so its effect on the count went untested");
+    else
+      $display("%0d status beats after the BIST carried the held count", after_bist);
+    if (held_at_trst == 0)
+      fail("no held cycle came before trst_n, so its effect on the held count went untested");
+    else if (request_field[first_request] < held_at_trst)
+      fail($sformatf("the first status beat after trst_n carries %0d held cycles, %0d were counted before it",
+                     request_field[first_request], held_at_trst));
     gap = int'(word_cycle[frame_a_last + 1] - word_cycle[frame_a_last]);
     $display("in_ready held the stream for %0d cycles after frame A's last word", gap);
     if (gap < BACKGROUND_CYCLES + MARCH_CYCLES)
@@ -851,12 +1073,16 @@
                      gap, BACKGROUND_CYCLES + MARCH_CYCLES));
 
     // A core reset abandons a run
-    request_bist();
-    #300;
+    // The reset lands in the second march element, so the next run fails if any of the march state outlives it.
+    tap.shift_ir(IR_BIST_CTRL, instruction);
+    tap.shift_dr(1, 32'd0, captured);
+    tap.shift_dr(1, 32'd1, captured);
+    repeat (MARCH_CYCLES / 5) @(posedge clk);
     reset_cycle = cycle;
     core_reset(8, 0.3, 0.6);
-    $display("core reset at cycle %0d during the run", reset_cycle);
+    $display("core reset at cycle %0d, %0d cycles after the request", reset_cycle, MARCH_CYCLES / 5);
     repeat (2 * MARCH_CYCLES) @(posedge clk);
+    tap.shift_ir(IR_BIST_STATUS, instruction);
     read_status(captured);
     expect_value("BIST status after a core reset during the run", captured, 32'd0);
 
@@ -880,6 +1106,293 @@
     tap.capture_update(1'b0);
     tap.shift_dr(1, 32'd1, captured);
     expect_value("BIST request after Test-Logic-Reset through tms", captured, 32'd1);
+
+    // A request after a copied result clears and arms the copy again
+    requested = cycle;
+    request_bist();
+    read_status(captured);
+    expect_value("BIST status just after a request that follows a copied result", captured, 32'd0);
+    poll_done("BIST after a copied result", captured);
+    expect_value("BIST status of the third run", captured, 32'd1);
+    check_run_length("third run", requested);
+
+    run_test_clock();
+  endtask
+
+  // A run on an idle engine holds in_ready low for the march and a few cycles around it
+  task automatic check_run_length(string what, longint requested);
+    longint length;
+    if (ready_fall_cycle < requested || ready_rise_cycle < ready_fall_cycle) begin
+      fail($sformatf("%s: in_ready did not fall and rise again after the request at cycle %0d (fell at %0d, rose at %0d)",
+                     what, requested, ready_fall_cycle, ready_rise_cycle));
+      return;
+    end
+    length = ready_rise_cycle - ready_fall_cycle;
+    if (length < MARCH_CYCLES || length > MARCH_CYCLES + RUN_MARGIN)
+      fail($sformatf("%s: in_ready was low for %0d cycles, a March C- run takes %0d to %0d", what, length,
+                     MARCH_CYCLES, MARCH_CYCLES + RUN_MARGIN));
+    else
+      $display("%s: in_ready low for %0d cycles from cycle %0d", what, length, ready_fall_cycle);
+  endtask
+
+  // Test mode clocks the core from tck
+  // The core must hold still while clk runs with tck stopped, then take a status request and give its beat on
+  // tck alone. The test access port stays in Test-Logic-Reset, so those tck cycles reach only the core.
+  task automatic run_test_clock();
+    logic ready_before;
+    bit taken;
+    bit answered;
+    counting = 1'b0;
+    edge_watch = 1'b0;
+    tap.tms_reset();
+
+    // Raise test_mode while clk and tck are both low
+    @(negedge clk);
+    ports_manual = 1'b1;
+    in_valid = 1'b1;
+    {in_cfg, in_sof, in_eof} = 3'b100;
+    in_data = {4'd2, 4'd0, 8'd0, 32'd0, 16'h7E57};
+    out_ready = 1'b1;
+    ready_before = in_ready;
+    test_mode = 1'b1;
+    $display("test_mode raised at cycle %0d with in_ready %b and out_valid %b", cycle, in_ready, out_valid);
+    if (in_ready !== 1'b1 || out_valid !== 1'b0)
+      fail("the engine was not idle and ready when test_mode rose");
+
+    // clk alone
+    for (int i = 0; i < 64; i++) begin
+      @(negedge clk);
+      if (in_ready !== ready_before || out_valid !== 1'b0) begin
+        fail($sformatf("in_ready %b and out_valid %b changed on clk %0d cycles after test_mode rose, with tck stopped",
+                       in_ready, out_valid, i + 1));
+        break;
+      end
+    end
+
+    // tck alone, the request taken at the first edge with in_ready high
+    taken = 1'b0;
+    answered = 1'b0;
+    for (int i = 0; i < 32 && !answered; i++) begin
+      if (!taken && in_ready === 1'b1)
+        taken = 1'b1;
+      if (out_valid === 1'b1) begin
+        answered = 1'b1;
+        if (out_status !== 1'b1 || out_data[127:72] !== 56'd0 || out_data[31:0] !== {8'd0, 4'd0, 4'd2, 16'h7E57})
+          fail($sformatf("status beat in test mode: flags %b data %032h, expected a status beat with tag 7E57",
+                         {out_status, out_sol, out_eol, out_sof, out_eof}, out_data));
+        else
+          $display("status beat in test mode after %0d tck cycles: %016h", i, out_data[63:0]);
+      end
+      tap.reset_cycles(1);
+      if (taken)
+        in_valid = 1'b0;
+    end
+    if (!taken)
+      fail("in_ready stayed low for 32 tck cycles in test mode");
+    else if (!answered)
+      fail("no status beat in 32 tck cycles of test mode");
+
+    // Back to function with both clocks low
+    @(negedge clk);
+    test_mode = 1'b0;
+    ports_manual = 1'b0;
+    $display("test_mode lowered at cycle %0d", cycle);
+  endtask
+
+  task automatic wait_requests();
+    stream_on = 1'b1;
+    last_progress = cycle;
+    wait (request_next == request_total && request_seen == request_total);
+    stream_on = 1'b0;
+  endtask
+
+  // Status requests alone: bursts under random out_ready, then planned holds from below the limit to far past it
+  task automatic run_held_steps();
+    int requests;
+    int waited;
+    int base;
+    int planned;
+    int holds [6];
+
+    // Bursts while out_ready is low in a random share of cycles
+    ready_mode = 3;
+    queue_request(16'hA000, 0, 0, 32'd0);
+    for (int burst = 0; burst < 24 && held_count < 100; burst++) begin
+      ready_low_percent = 40 + next_random() % 50;
+      requests = 4 + next_random() % 9;
+      for (int i = 0; i < requests; i++)
+        queue_request(16'hA000 + 16'(request_total), 0, -1, 32'd0);
+      wait_requests();
+    end
+    waited = held_waited;
+    $display("%0d status requests under random out_ready: %0d beats held while offered, %0d held cycles counted",
+             request_total, waited, held_count);
+    if (waited < 10)
+      fail($sformatf("only %0d status beats were held while offered under random out_ready", waited));
+
+    // Planned holds through 254, 255, 256, 511, 512 and 811 held cycles
+    ready_mode = 0;
+    base = held_count;
+    if (base > 250) begin
+      fail($sformatf("testbench fault: the bursts left %0d held cycles, too many for the planned holds", base));
+      finish_run();
+    end
+    holds = '{254 - base, 1, 1, 255, 1, 299};
+    planned = base;
+    for (int i = 0; i <= 6; i++) begin
+      queue_request(16'hA100 + 16'(i), 0, planned, 32'd0);
+      if (i < 6) begin
+        hold_left = holds[i];
+        planned += holds[i];
+      end
+      wait_requests();
+    end
+    if (held_total != planned)
+      fail($sformatf("testbench fault: the monitor counted %0d held cycles, the plan %0d", held_total, planned));
+    $display("planned holds done: %0d held cycles since reset", held_total);
+  endtask
+
+  // Words and beats of frames made by the testbench, added to the stream
+  task automatic add_word(logic cfg, logic sof, logic eof, logic [63:0] data);
+    input_words[word_total] = {1'b0, cfg, sof, eof, data};
+    word_total++;
+  endtask
+
+  task automatic add_status_request(logic [15:0] tag, logic [15:0] frames, logic [7:0] markers);
+    add_word(1'b1, 1'b0, 1'b0, {4'd2, 4'd0, 8'd0, 32'd0, tag});
+    status_expect[status_total] = {8'h10, 56'd0, 8'd0, markers, 8'd0, frames, 8'd0, 4'd0, 4'd2, tag};
+    status_total++;
+  endtask
+
+  // A background row gives gray 0 under any thresholds above 0, as after a core reset
+  task automatic add_background_row(bit first, bit last);
+    for (int j = 0; j < ROW_BEATS; j++) begin
+      pixel_expect[pixel_total] = {4'b0000, j == 0, j == ROW_BEATS - 1, first && j == 0, last && j == ROW_BEATS - 1,
+                                   128'd0};
+      pixel_total++;
+    end
+  endtask
+
+  task automatic wait_all_beats();
+    wait (sent == word_total && pixel_seen >= pixel_total && status_seen >= status_total);
+  endtask
+
+  // Frames of one background row after a core reset, for the status counts
+  // The status beats of the last frame queue up behind a held one, and the frame's marker error and in_eof
+  // arrive while the last of them still waits, so its counts must stay those of its own packet.
+  task automatic run_count_frames();
+    int frames;
+    int waiting;
+    latency_on = 1'b0;
+    ready_mode = 0;
+    gap_mode = 0;
+    frames = 0;
+
+    // Seven frames of one word that carries both markers
+    for (int f = 0; f < 7; f++) begin
+      add_word(1'b0, 1'b1, 1'b1, 64'd0);
+      add_background_row(1'b1, 1'b1);
+    end
+    stream_on = 1'b1;
+    last_progress = cycle;
+    wait_all_beats();
+    frames = 7;
+    $display("frame count: %0d frames of one word done at cycle %0d", frames, cycle);
+
+    // Fill the status queue while out_ready holds its first beat, then a marker error and in_eof
+    hold_left = 48;
+    add_word(1'b0, 1'b1, 1'b0, 64'd0);
+    for (int k = 0; k < 5; k++)
+      add_status_request(16'hC0C0 + 16'(k), 16'(frames), 8'd0);
+    waiting = word_total;
+    add_word(1'b0, 1'b1, 1'b0, 64'd0);
+    add_word(1'b0, 1'b0, 1'b1, 64'd0);
+    add_background_row(1'b1, 1'b1);
+    wait (hold_left == 0);
+    if (sent != word_total)
+      fail($sformatf("only %0d of the frame's %0d words after its five status requests were taken while a status beat was held with no pixel beat in flight",
+                     sent - waiting, word_total - waiting));
+    else
+      $display("frame count: the marker error and in_eof were taken at cycle %0d while status beats waited", cycle);
+    wait_all_beats();
+    frames++;
+
+    // The counts after the eighth frame
+    add_status_request(16'hC0C8, 16'(frames), 8'd1);
+    wait_all_beats();
+    repeat (QUIET_CYCLES) @(posedge clk);
+    stream_on = 1'b0;
+    $display("frame count: %0d frames, %0d pixel beats and %0d status beats at cycle %0d", frames, pixel_seen,
+             status_seen, cycle);
+    run_tall_stripe(frames, 8'd1);
+  endtask
+
+  // Gray values of the stripe frame in beat 0 of each row, from the reference model
+  function automatic logic [127:0] stripe_beat(int row, int last_row);
+    logic [3:0] gray [32];
+    logic [127:0] beat;
+    foreach (gray[x])
+      gray[x] = (x >= 10 && x <= 18) ? 4'd15 : 4'd0;
+    gray[10] = 4'd8;
+    gray[18] = 4'd8;
+    if (row == 0 || row == last_row)
+      for (int x = 10; x <= 18; x++)
+        gray[x] = 4'd8;
+    if (row >= last_row - 1)
+      gray[18] = 4'd10;
+    if (row == last_row)
+      gray[19] = 4'd8;
+    foreach (gray[x])
+      beat[4 * x +: 4] = gray[x];
+    return beat;
+  endfunction
+
+  // A feature stripe taller than 64 rows, with the bias table's feature entries at -8
+  // Columns 10 to 18 are feature from row 0, so the column run of lane 18 passes 64. A feature pixel at column 19
+  // of the last row gives pixel (18, 64) a vertical gradient, and its gray then depends on that run.
+  task automatic run_tall_stripe(logic [15:0] frames, logic [7:0] markers);
+    localparam int STRIPE_ROWS = 66;
+    logic [63:0] data;
+    int waiting;
+
+    // Table write behind a full status queue
+    // The first status beat is held so that the queue is full when the write arrives. Both data words must still
+    // be written, and the first holds the entries that the stripe's non-diagonal edges use.
+    hold_left = 48;
+    for (int k = 0; k < 5; k++)
+      add_status_request(16'hC0D0 + 16'(k), frames, markers);
+    waiting = word_total;
+    add_word(1'b1, 1'b0, 1'b0, {4'd1, 4'd2, 8'd2, 32'd0, 16'hB1A5});
+    add_word(1'b1, 1'b0, 1'b0, {8{8'h18}});
+    add_word(1'b1, 1'b0, 1'b0, {8{8'h18}});
+    status_expect[status_total] = {8'h10, 56'd0, 8'd0, markers, 8'd0, frames, 8'd0, 4'd2, 4'd1, 16'hB1A5};
+    status_total++;
+    stream_on = 1'b1;
+    last_progress = cycle;
+    wait (hold_left == 0);
+    $display("tall stripe: %0d of the table write's 3 words taken at the port by cycle %0d behind a full status queue",
+             sent - waiting, cycle);
+    wait_all_beats();
+    for (int y = 0; y < STRIPE_ROWS; y++)
+      for (int w = 0; w < ROW_WORDS; w++) begin
+        data = 64'd0;
+        if (w == 0)
+          data = (y == STRIPE_ROWS - 1) ? 64'h000F_FC00 : 64'h0007_FC00;
+        add_word(1'b0, y == 0 && w == 0, y == STRIPE_ROWS - 1 && w == ROW_WORDS - 1, data);
+      end
+    for (int y = 0; y < STRIPE_ROWS; y++)
+      for (int j = 0; j < ROW_BEATS; j++) begin
+        pixel_expect[pixel_total] = {4'b0000, j == 0, j == ROW_BEATS - 1, y == 0 && j == 0,
+                                     y == STRIPE_ROWS - 1 && j == ROW_BEATS - 1,
+                                     j == 0 ? stripe_beat(y, STRIPE_ROWS - 1) : 128'd0};
+        pixel_total++;
+      end
+    stream_on = 1'b1;
+    last_progress = cycle;
+    wait_all_beats();
+    repeat (QUIET_CYCLES) @(posedge clk);
+    stream_on = 1'b0;
+    $display("tall stripe: %0d rows, %0d pixel beats in all at cycle %0d", STRIPE_ROWS, pixel_seen, cycle);
   endtask
 
   // An injected macro fault, and the fail map across a core reset
@@ -890,6 +1403,7 @@
     logic [31:0] expected;
     logic [31:0] captured;
     logic [3:0] instruction;
+    longint requested;
     macro_index = -1;
     fault = "";
     if ($value$plusargs("sram_fault=%s", fault))
@@ -908,18 +1422,33 @@
     end
     expected = 32'd1 | (32'd1 << (1 + macro_index));
     $display("fault in macro %0d (%s)", macro_index, fault);
+
+    // Vary the requests and out_ready with the macro
+    random_state = random_state ^ (32'(macro_index + 1) * 32'h2545_F491);
+    if (random_state == 0)
+      random_state = 32'h1;
     power_up();
+    run_held_steps();
 
+    requested = cycle;
     request_bist();
     read_status(captured);
     poll_done("BIST with a fault", captured);
     expect_value("BIST status with a fault", captured, expected);
+    check_run_length("BIST with a fault", requested);
+
+    // A status request after the run still sees the saturated count
+    queue_request(16'hB15F, 0, HELD_LIMIT, 32'd0);
+    wait_requests();
 
     // Read during the reset and in the first test clock cycle after it
     #(0.3 * period_ns);
     rst_n = 1'b0;
     read_status(captured);
     expect_value("BIST status during a core reset", captured, expected);
+
+    // A status request offered during the reset is taken as soon as the core leaves it
+    queue_request(16'hE5F0, 0, 0, 32'd0);
     tap.stop_in_capture_dr();
     #(0.45 * period_ns);
     rst_n = 1'b1;
@@ -928,6 +1457,10 @@
     repeat (100) @(posedge clk);
     read_status(captured);
     expect_value("BIST status later", captured, expected);
+    if (request_seen < request_total)
+      fail("the status request offered during the core reset gave no status beat");
+
+    run_count_frames();
   endtask
 
   initial begin
@@ -976,6 +1509,28 @@
     worst_pixel_latency = 0;
     pixel_figures = 1'b0;
     cycle_limit = 400000;
+    held_count = 0;
+    held_total = 0;
+    held_reset_edges = 0;
+    held_last = 1'b0;
+    offer_field = 0;
+    offer_cycle = 0;
+    offer_held = 1'b0;
+    hold_left = 0;
+    ready_low_percent = 0;
+    held_checked = 0;
+    held_nonzero = 0;
+    held_saturated = 0;
+    held_waited = 0;
+    request_total = 0;
+    request_next = 0;
+    request_seen = 0;
+    offered_request = 1'b0;
+    ready_seen = 1'b0;
+    ready_fall_cycle = 0;
+    ready_rise_cycle = 0;
+    latency_on = 1'b1;
+    ports_manual = 1'b0;
     reset_applied = 1'b0;
     edges_low = 0;
     edges_high = 0;
