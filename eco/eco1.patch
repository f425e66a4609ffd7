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
@@ -366,6 +366,71 @@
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
--- a/tb/ebe_tb.sv
+++ b/tb/ebe_tb.sv
@@ -17,6 +17,11 @@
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
@@ -156,6 +161,35 @@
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
   // Reset observation
   bit           reset_applied;
   int           edges_low;
@@ -174,6 +208,8 @@
 
   task automatic finish_run();
     errors += tap.errors;
+    $display("held field: %0d status beats checked, %0d nonzero, %0d at %0d, %0d held while offered; %0d held cycles since the last core reset",
+             held_checked, held_nonzero, held_saturated, HELD_LIMIT, held_waited, held_total);
     $display("%s: %0d errors at %0t ps, cycle %0d", test_name, errors, $realtime, cycle);
     if (errors == 0)
       $display("BENCH PASS");
@@ -348,6 +384,7 @@
   // Sample both streams at the rising edge
   always @(posedge clk) begin
     cycle = cycle + 1;
+    watch_held();
     watch_reset();
     if (counting) begin
       take_input();
@@ -362,12 +399,45 @@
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
@@ -398,6 +468,14 @@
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
@@ -448,15 +526,54 @@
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
@@ -470,14 +587,20 @@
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
@@ -574,10 +697,12 @@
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
@@ -597,15 +722,21 @@
     endcase
   endfunction
 
-  // Drive both streams at the falling edge
+  // Drive both streams at the falling edge, with the testbench's status requests ahead of the case's next word
   always @(negedge clk) begin
-    if (stream_on && !offered && sent < word_total) begin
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
@@ -615,6 +746,8 @@
       in_data = {next_random(), next_random()};
     end
     out_ready = next_ready();
+    if (hold_left > 0)
+      out_ready = 1'b0;
   end
 
   // Power-up: both resets, the stream offered throughout
@@ -643,8 +776,22 @@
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
@@ -693,6 +840,9 @@
   // Core reset in mid-traffic
   task automatic run_reset();
     int reset_after;
+    int held_before;
+    int first_hold;
+    longint rise_cycle;
     int extra_cycles;
     int low_cycles;
     real fall_fraction;
@@ -713,23 +863,40 @@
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
@@ -771,6 +938,10 @@
     int frame_b_first;
     int frame_a_last;
     int gap;
+    int held_at_trst;
+    int first_request;
+    int after_bist;
+    logic [31:0] counts;
     longint reset_cycle;
 
     load_case("bist");
@@ -790,6 +961,9 @@
     end
     gap_mode = 0;
     ready_mode = 0;
+
+    // Hold the first beat, so that BIST and trst_n have a held count to keep
+    hold_left = 40;
     power_up();
 
     // Identification and bypass
@@ -833,7 +1007,8 @@
     // Test access port reset with tck stopped, during frame B
     tap.stop_in_shift_dr(3);
     tap.assert_reset();
-    $display("trst_n pulsed at cycle %0d with %0d words sent", cycle, sent);
+    held_at_trst = held_count;
+    $display("trst_n pulsed at cycle %0d with %0d words sent and %0d held cycles counted", cycle, sent, held_at_trst);
     tap.shift_dr(32, 32'd0, captured);
     expect_value("IDCODE after trst_n", captured, IDCODE);
     tap.shift_ir(IR_BIST_STATUS, instruction);
@@ -843,7 +1018,29 @@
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
@@ -882,6 +1079,59 @@
     expect_value("BIST request after Test-Logic-Reset through tms", captured, 32'd1);
   endtask
 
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
   // An injected macro fault, and the fail map across a core reset
   task automatic run_tap_fault();
     string fault;
@@ -908,18 +1158,31 @@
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
 
     request_bist();
     read_status(captured);
     poll_done("BIST with a fault", captured);
     expect_value("BIST status with a fault", captured, expected);
 
+    // A status request after the run still sees the saturated count
+    queue_request(16'hB15F, 0, HELD_LIMIT, 32'd0);
+    wait_requests();
+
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
@@ -928,6 +1191,8 @@
     repeat (100) @(posedge clk);
     read_status(captured);
     expect_value("BIST status later", captured, expected);
+    if (request_seen < request_total)
+      fail("the status request offered during the core reset gave no status beat");
   endtask
 
   initial begin
@@ -976,6 +1241,23 @@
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
     reset_applied = 1'b0;
     edges_low = 0;
     edges_high = 0;
