diff -ruN -x files.f -x design.json -x tests -x __pycache__ -x .pytest_cache a/model/ebe_model.py b/model/ebe_model.py
--- a/model/ebe_model.py
+++ b/model/ebe_model.py
@@ -30,6 +30,7 @@
 OPCODE_STATUS = 2
 REGISTER_COUNT = 7
 HELD_LIMIT = 255
+MARKER_LIMIT = 255
 
 WELL_FORMED, BAD_HEADER, BAD_RANGE, TRUNCATED = range(4)
 
@@ -305,7 +306,9 @@
 
 
 class Engine:
-    def __init__(self):
+    def __init__(self, discarded_eof_markers=True):
+        # Releases 1.2 and 1.3 count in_sof inside a frame only, and the committed cases were made with that rule
+        self.discarded_eof_markers = discarded_eof_markers
         self.beats = []
         self.frames_done = []
         self.reset()
@@ -373,14 +376,20 @@
 
     # Frames
 
+    def count_marker(self):
+        self.markers = min(self.markers + 1, MARKER_LIMIT)
+
     def bitmap_word(self, index, word):
         if self.frame_words is None:
             if not word.sof:
+                # an in_eof word between frames is a frame whose in_sof word was lost
+                if word.eof and self.discarded_eof_markers:
+                    self.count_marker()
                 return
             self.active = self.shadow.copy()
             self.frame_words = []
         elif word.sof:
-            self.markers = min(self.markers + 1, 255)
+            self.count_marker()
         self.frame_words.append((index, word.data))
         if word.eof:
             self.finish_frame()
diff -ruN -x files.f -x design.json -x tests -x __pycache__ -x .pytest_cache a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -682,6 +682,11 @@
     return {"beats": len(beats), "pixel_beats": pixel, "status_beats": len(beats) - pixel}
 
 
+def case_engine():
+    """Engine with the marker rule of release 1.2, under which the committed cases were made and locked."""
+    return Engine(discarded_eof_markers=False)
+
+
 def build(name):
     stream, events = CASE_BUILDERS[name]()
     words = stream.words
@@ -692,12 +697,12 @@
     meta = {"words": len(words)}
     if "reset_after_word" in events:
         split = events["reset_after_word"] + 1
-        engine = Engine().run(words[split:], start=split)
-        before = Engine().run(words[:events["frame_a_last_word"] + 1])
+        engine = case_engine().run(words[split:], start=split)
+        before = case_engine().run(words[:events["frame_a_last_word"] + 1])
         counts = write_beats(folder, "_pre", before.output())
         meta.update({f"pre_{key}": value for key, value in counts.items()})
     else:
-        engine = Engine().run(words)
+        engine = case_engine().run(words)
     meta.update(write_beats(folder, "", engine.output()))
     rows = sum(len(frame[0]) for frame in engine.frames_done)
     meta.update({"lanes": LANES, "frames": len(engine.frames_done), "rows": rows})
diff -ruN -x files.f -x design.json -x tests -x __pycache__ -x .pytest_cache a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -450,6 +450,113 @@
     assert beat.line() == "10" + "0" * 14 + "a5" + "02010007" + "000200c3"
 
 
+# Marker errors
+
+def status_request(tag):
+    return cfg(header(2, 0, 0, tag))
+
+
+def frame_words(rows=1):
+    last = rows * m.WORDS_PER_ROW - 1
+    return [bitmap_word(sof=int(i == 0), eof=int(i == last)) for i in range(last + 1)]
+
+
+def marker_counts(words, engine=None):
+    return [s["markers"] for s in statuses((engine or m.Engine()).run(words))]
+
+
+def test_discarded_eof_word_is_counted():
+    words = [bitmap_word(5), status_request(1), bitmap_word(6, eof=1), status_request(2)]
+    engine = m.Engine().run(words)
+    assert [(s["markers"], s["frames"]) for s in statuses(engine)] == [(0, 0), (1, 0)]
+    assert engine.frames_done == []
+
+
+def test_release_12_rule_ignores_discarded_eof_word():
+    words = [bitmap_word(6, eof=1), status_request(1)] + frame_words() + [bitmap_word(eof=1), status_request(2)]
+    assert marker_counts(words, m.Engine(discarded_eof_markers=False)) == [0, 0]
+    assert marker_counts(words) == [1, 2]
+
+
+def test_first_word_after_core_reset():
+    engine = m.Engine().run([bitmap_word(eof=1), bitmap_word(eof=1), status_request(1)])
+    engine.reset()
+    engine.run([bitmap_word(eof=1), status_request(2)], start=3)
+    assert [s["markers"] for s in statuses(engine)] == [2, 1]
+
+
+def test_word_after_background_rows():
+    # the word waits while the frame's six background rows are made, then is discarded
+    words = frame_words(2) + [bitmap_word(0xF0, eof=1), status_request(1)]
+    engine = m.Engine().run(words)
+    assert [(s["markers"], s["frames"]) for s in statuses(engine)] == [(1, 1)]
+    assert len(engine.frames_done) == 1
+
+
+def test_word_after_bist_run():
+    # BIST runs only between frames and keeps the counts, so at the ports it is a pause before the word
+    words = frame_words() + [status_request(1), bitmap_word(eof=1), status_request(2)]
+    assert marker_counts(words) == [0, 1]
+
+
+def test_word_with_both_markers_starts_frame():
+    words = [bitmap_word(1, sof=1, eof=1)] * 3 + [status_request(1)]
+    engine = m.Engine().run(words)
+    assert [(s["markers"], s["frames"]) for s in statuses(engine)] == [(0, 3)]
+    assert len(engine.frames_done) == 3
+
+
+def test_eof_inside_frame_and_on_configuration_words():
+    words = frame_words() + [m.Word(1, 0, 1, header(2, 0, 0, 1)), m.Word(1, 1, 1, header(2, 0, 0, 2))]
+    assert marker_counts(words) == [0, 0]
+
+
+def test_truncating_word_counts_after_its_packet():
+    words = [cfg(header(1, 3, 0, 0x0001)), cfg(0x0101), bitmap_word(eof=1), status_request(2)]
+    engine = m.Engine().run(words)
+    found = statuses(engine)
+    assert [(s["tag"], s["result"], s["markers"], s["malformed"]) for s in found] == [(1, 3, 0, 1), (2, 0, 1, 1)]
+    assert engine.shadow.registers[0] == 0x0101
+
+
+@pytest.mark.parametrize("words", [254, 255, 256, 300])
+def test_discarded_eof_count_saturates(words):
+    stream = [bitmap_word(eof=1)] * words + [status_request(1)]
+    assert marker_counts(stream) == [min(words, m.MARKER_LIMIT)]
+
+
+def test_both_kinds_share_one_saturating_count():
+    frame = [bitmap_word(sof=1)] + [bitmap_word(sof=1)] * 200 + [bitmap_word(eof=1)]
+    words = frame + [status_request(1)] + [bitmap_word(eof=1)] * 54 + [status_request(2)]
+    words += [cfg(header(1, 1, 4, 3)), bitmap_word(eof=1), status_request(4), bitmap_word(eof=1), status_request(5)]
+    assert marker_counts(words) == [200, 254, 254, 255, 255]
+
+
+def marker_field_changes(name):
+    """Beats of a committed case that the new rule changes, after checking that only bits [63:56] differ."""
+    folder = CASES / name
+    meta = dict(line.split(" = ") for line in (folder / "meta.txt").read_text().splitlines())
+    words = m.read_words(folder / "input.hex")
+    start = int(meta.get("reset_after_word", -1)) + 1
+    old = gen_cases.case_engine().run(words[start:], start=start).output()
+    new = m.Engine().run(words[start:], start=start).output()
+    assert len(old) == len(new)
+    field = 0xFF << 56
+    changed = 0
+    for before, after in zip(old, new):
+        assert (before.status, before.data & ~field) == (after.status, after.data & ~field)
+        assert before.line()[:2] == after.line()[:2] and before.complete == after.complete
+        changed += before.data != after.data
+    return changed
+
+
+def test_committed_cases_differ_only_in_marker_field():
+    names = sorted(path.name for path in CASES.glob("*") if path.is_dir())
+    changed = {name: marker_field_changes(name) for name in names}
+    print(f"status beats whose marker field the new rule changes: {changed}")
+    assert sorted(name for name, count in changed.items() if count) == ["edges", "malformed", "reset"]
+
+
 # Generated cases
 
 @pytest.mark.parametrize("name", sorted(path.name for path in CASES.glob("*") if path.is_dir()))
@@ -459,7 +566,7 @@
     words = m.read_words(folder / "input.hex")
     assert len(words) == int(meta["words"])
     start = int(meta.get("reset_after_word", -1)) + 1
-    engine = m.Engine().run(words[start:], start=start)
+    engine = gen_cases.case_engine().run(words[start:], start=start)
     beats = engine.output()
     assert (folder / "expect.hex").read_text().split() == [beat.line() for beat in beats]
     complete = [f"{beat.complete:08x}" for beat in beats if not beat.status]
@@ -469,7 +576,7 @@
 
     # interrupted frame of the reset case
     if "frame_a_last_word" in meta:
-        before = m.Engine().run(words[:int(meta["frame_a_last_word"]) + 1]).output()
+        before = gen_cases.case_engine().run(words[:int(meta["frame_a_last_word"]) + 1]).output()
         assert (folder / "expect_pre.hex").read_text().split() == [beat.line() for beat in before]
         assert int(meta["pre_beats"]) == len(before)
 
diff -ruN -x files.f -x design.json -x tests -x __pycache__ -x .pytest_cache a/rtl/ebe_front.sv b/rtl/ebe_front.sv
--- a/rtl/ebe_front.sv
+++ b/rtl/ebe_front.sv
@@ -461,7 +461,9 @@
       if (status_load) begin
         malformed_count <= malformed_next;
       end
-      if (frame_word && head_sof && marker_count != 8'hff) begin
+      // Count a start of frame inside a frame, and an end of frame on a word
+      // discarded between frames, whose start the rasterizer dropped.
+      if (((frame_word && head_sof) || (discard && head_eof)) && marker_count != 8'hff) begin
         marker_count <= marker_count + 8'd1;
       end
     end
diff -ruN -x files.f -x design.json -x tests -x __pycache__ -x .pytest_cache a/tb/ebe_tb.sv b/tb/ebe_tb.sv
--- a/tb/ebe_tb.sv
+++ b/tb/ebe_tb.sv
@@ -23,6 +23,9 @@
   localparam int HELD_LIMIT = 255;
   localparam int RESET_EDGES = 4;
 
+  // Marker errors in status bits [63:56]
+  localparam int MARKER_LIMIT = 255;
+
   // Test access port registers
   localparam logic [31:0] IDCODE = 32'h1EB5E001;
   localparam logic [3:0] IR_IDCODE = 4'b0001;
@@ -179,20 +182,44 @@
   int           status_field [MAX_STATUS];
   longint       status_offer [MAX_STATUS];
 
-  // Status requests made by the testbench
+  // Marker error monitor
+  // Each status beat's count is predicted when its packet's last word transfers, under the rule of ECO 2 and
+  // under the rule of release 1.2 that the case files were made with.
+  int           marker_count;
+  int           marker_count_old;
+  bit           marker_in_frame;
+  int           marker_packet_left;
+  int           marker_reset_edges;
+  int           marker_queue [$];
+  int           marker_queue_old [$];
+  int           marker_predicted;
+  int           marker_predicted_old;
+  int           marker_checked;
+  int           marker_changed;
+  int           marker_discarded;
+  int           marker_saturated;
+  int           marker_planned;
+  int           status_planned [MAX_STATUS];
+
+  // Words and status requests made by the testbench
   logic [67:0]  request_words [MAX_REQUESTS];
+  longint       request_taken [MAX_REQUESTS];
+  int           request_total;
+  int           request_next;
+  bit           offered_request;
   logic [135:0] request_expect [MAX_REQUESTS];
+  int           request_word [MAX_REQUESTS];
   int           request_place [MAX_REQUESTS];
   int           request_planned [MAX_REQUESTS];
+  int           request_markers [MAX_REQUESTS];
   int           request_field [MAX_REQUESTS];
-  longint       request_taken [MAX_REQUESTS];
-  int           request_total;
-  int           request_next;
+  int           request_beats;
   int           request_seen;
-  bit           offered_request;
 
-  // in_ready around a BIST run
+  // in_ready around a BIST run: the longest stretch low since the last request
   bit           ready_seen;
+  longint       ready_low_start;
+  longint       ready_mark;
   longint       ready_fall_cycle;
   longint       ready_rise_cycle;
 
@@ -220,6 +247,13 @@
     errors += tap.errors;
     $display("held field: %0d status beats checked, %0d nonzero, %0d at %0d, %0d held while offered; %0d held cycles since the last core reset",
              held_checked, held_nonzero, held_saturated, HELD_LIMIT, held_waited, held_total);
+    $display("marker field: %0d status beats checked, %0d above the release 1.2 count, %0d at %0d, %0d against planned values; %0d discarded in_eof words",
+             marker_checked, marker_changed, marker_saturated, MARKER_LIMIT, marker_planned, marker_discarded);
+    if (errors == 0 && marker_queue.size() != 0) begin
+      $display("ERROR cycle %0d: testbench fault: %0d status beats that the marker monitor predicted never came", cycle,
+               marker_queue.size());
+      errors++;
+    end
     $display("%s: %0d errors at %0t ps, cycle %0d", test_name, errors, $realtime, cycle);
     if (errors == 0)
       $display("BENCH PASS");
@@ -288,8 +322,10 @@
       if (beat_file[i][132]) begin
         if (pre)
           pre_status_expect[statuses] = beat_file[i];
-        else
+        else begin
           status_expect[statuses] = beat_file[i];
+          status_planned[statuses] = -1;
+        end
         statuses++;
       end else begin
         if (pre)
@@ -395,6 +431,7 @@
   always @(posedge clk) begin
     cycle = cycle + 1;
     watch_held();
+    watch_markers();
     watch_reset();
     if (counting) begin
       take_input();
@@ -410,9 +447,9 @@
   end
 
   task automatic fail_stalled();
-    fail($sformatf("no transfer for %0d cycles: %0d of %0d words and %0d of %0d testbench requests sent, %0d of %0d pixel beats and %0d of %0d status beats received, in_ready %b out_valid %b",
+    fail($sformatf("no transfer for %0d cycles: %0d of %0d words and %0d of %0d testbench words sent, %0d of %0d pixel beats and %0d of %0d status beats received, in_ready %b out_valid %b",
                    STALL_LIMIT, sent, word_total, request_next, request_total, pixel_seen, pixel_total,
-                   status_seen + request_seen, status_total + request_total, in_ready, out_valid));
+                   status_seen + request_seen, status_total + request_beats, in_ready, out_valid));
     finish_run();
   endtask
 
@@ -449,6 +486,74 @@
     end
   endtask
 
+  // Marker errors at the input port, and the count of each status beat in packet order
+  // A packet ends at its header (a bad header, a status request or a write of no data words), at its last data
+  // word, or at a bitmap word that cuts it short, whose own markers count only after the packet's beat.
+  task automatic watch_markers();
+    logic [3:0] opcode;
+    logic [3:0] words;
+    if (rst_n === 1'b0)
+      marker_reset_edges++;
+    else
+      marker_reset_edges = 0;
+    if (marker_reset_edges >= RESET_EDGES) begin
+      marker_count = 0;
+      marker_count_old = 0;
+      marker_in_frame = 1'b0;
+      marker_packet_left = 0;
+      marker_queue.delete();
+      marker_queue_old.delete();
+      return;
+    end
+    if (!counting || in_valid !== 1'b1 || in_ready !== 1'b1)
+      return;
+
+    // Configuration words
+    if (in_cfg) begin
+      opcode = in_data[63:60];
+      words = in_data[59:56];
+      if (marker_packet_left > 0) begin
+        marker_packet_left--;
+        if (marker_packet_left == 0)
+          predict_markers();
+      end else if (opcode == 4'd1 && words != 4'd0 && in_data[47:16] == '0)
+        marker_packet_left = words;
+      else
+        predict_markers();
+      return;
+    end
+
+    // Bitmap words
+    if (marker_packet_left > 0) begin
+      predict_markers();
+      marker_packet_left = 0;
+    end
+    if (marker_in_frame) begin
+      if (in_sof) begin
+        count_marker();
+        if (marker_count_old < MARKER_LIMIT)
+          marker_count_old++;
+      end
+      if (in_eof)
+        marker_in_frame = 1'b0;
+    end else if (in_sof)
+      marker_in_frame = !in_eof;
+    else if (in_eof) begin
+      count_marker();
+      marker_discarded++;
+    end
+  endtask
+
+  task automatic count_marker();
+    if (marker_count < MARKER_LIMIT)
+      marker_count++;
+  endtask
+
+  task automatic predict_markers();
+    marker_queue.push_back(marker_count);
+    marker_queue_old.push_back(marker_count_old);
+  endtask
+
   // Reset rules at the ports
   task automatic watch_reset();
     if (!reset_applied)
@@ -472,11 +577,15 @@
     end
   endtask
 
+  // A word taken after a run drops in_ready for a cycle or two, which must not hide the run itself
   task automatic watch_ready();
     if (ready_seen && in_ready === 1'b0)
-      ready_fall_cycle = cycle;
-    if (!ready_seen && in_ready === 1'b1)
+      ready_low_start = cycle;
+    if (!ready_seen && in_ready === 1'b1 && ready_low_start >= ready_mark
+        && (ready_fall_cycle < ready_mark || cycle - ready_low_start > ready_rise_cycle - ready_fall_cycle)) begin
+      ready_fall_cycle = ready_low_start;
       ready_rise_cycle = cycle;
+    end
     ready_seen = in_ready === 1'b1;
   endtask
 
@@ -545,7 +654,10 @@
                    expected[135:128], expected[127:0], got[135:128], got[127:0], detail));
   endtask
 
-  // Status beat against its expected entry, with bits [71:64] from the held cycle monitor
+  // Status beat against its expected entry, with bits [71:64] from the held cycle monitor and bits [63:56] from
+  // the marker monitor
+  // The entry's bits [63:56] hold the count under the rule of release 1.2, which the case files were made with,
+  // and must equal the monitor's count under that rule.
   task automatic check_status(string list, int index, logic [135:0] entry, logic [135:0] got, output bit matched);
     logic [135:0] expected;
     expected = entry;
@@ -557,16 +669,56 @@
       held_saturated++;
     if (offer_held)
       held_waited++;
+
+    // Take the marker count predicted for the next beat
+    if (marker_queue.size() == 0) begin
+      fail($sformatf("testbench fault: %s beat %0d (tag %04h) came with no packet seen by the marker monitor", list,
+                     index, got[15:0]));
+      marker_predicted = -1;
+      marker_predicted_old = -1;
+    end else begin
+      marker_predicted = marker_queue.pop_front();
+      marker_predicted_old = marker_queue_old.pop_front();
+      if (entry[63:56] != 8'(marker_predicted_old))
+        fail($sformatf("testbench fault: %s beat %0d (tag %04h): the marker monitor's count under the release 1.2 rule is %0d, the expected entry holds %0d",
+                       list, index, entry[15:0], marker_predicted_old, entry[63:56]));
+      expected[63:56] = 8'(marker_predicted);
+      marker_checked++;
+      if (marker_predicted != marker_predicted_old)
+        marker_changed++;
+      if (marker_predicted == MARKER_LIMIT)
+        marker_saturated++;
+      if (marker_predicted != marker_predicted_old && marker_changed <= 8)
+        $display("%s beat %0d (tag %04h): marker count %0d, %0d in the case entry under the release 1.2 rule",
+                 list, index, entry[15:0], marker_predicted, marker_predicted_old);
+    end
+
     matched = got === expected;
     if (matched)
       return;
-    if ({got[135:72], got[63:0]} === {expected[135:72], expected[63:0]})
-      fail($sformatf("%s beat %0d: held field %0d, expected %0d held cycles before its first offer at cycle %0d",
-                     list, index, got[71:64], expected[71:64], offer_cycle));
-    else
+    if ({got[135:72], got[55:0]} === {expected[135:72], expected[55:0]}) begin
+      if (got[71:64] !== expected[71:64])
+        fail($sformatf("%s beat %0d: held field %0d, expected %0d held cycles before its first offer at cycle %0d",
+                       list, index, got[71:64], expected[71:64], offer_cycle));
+      if (got[63:56] !== expected[63:56])
+        fail($sformatf("%s beat %0d (tag %04h): marker field %0d, the monitor counts %0d (%0d under the release 1.2 rule), %0d discarded in_eof words seen since power-up",
+                       list, index, got[15:0], got[63:56], marker_predicted, marker_predicted_old, marker_discarded));
+    end else
       report_mismatch(list, index, expected, got, 1'b0);
   endtask
 
+  // Marker count of a beat against the value that the testbench planned for it
+  task automatic check_marker_plan(string what, int planned);
+    if (planned < 0)
+      return;
+    marker_planned++;
+    if (planned != marker_predicted)
+      fail($sformatf("testbench fault: %s: the plan gives %0d marker errors, the port monitor counted %0d", what,
+                     planned, marker_predicted));
+    else
+      $display("%s: marker field planned and predicted %0d", what, planned);
+  endtask
+
   task automatic take_request(logic [135:0] beat);
     bit matched;
     int predicted;
@@ -578,8 +730,10 @@
                      request_seen, predicted, offer_field));
     if (predicted >= 0 || request_seen % 8 == 0)
       $display("status request %0d of the testbench (tag %04h) taken at cycle %0d, beat at cycle %0d: held field %0d, monitor %0d%s",
-               request_seen, beat[15:0], request_taken[request_seen], cycle, beat[71:64], offer_field,
+               request_seen, beat[15:0], request_taken[request_word[request_seen]], cycle, beat[71:64], offer_field,
                predicted >= 0 ? $sformatf(", planned %0d", predicted) : "");
+    check_marker_plan($sformatf("status request %0d of the testbench (tag %04h)", request_seen, beat[15:0]),
+                      request_markers[request_seen]);
     request_seen++;
   endtask
 
@@ -606,7 +760,7 @@
     end
 
     if (beat[132]) begin
-      if (request_seen < request_total && request_place[request_seen] <= status_seen) begin
+      if (request_seen < request_beats && request_place[request_seen] <= status_seen) begin
         take_request(beat);
         return;
       end
@@ -615,6 +769,7 @@
                        status_total));
       else begin
         check_status("status", status_seen, status_expect[status_seen], beat, matched);
+        check_marker_plan($sformatf("status beat %0d (tag %04h)", status_seen, beat[15:0]), status_planned[status_seen]);
         status_field[status_seen] = beat[71:64];
         status_offer[status_seen] = offer_cycle;
         if (matched && (status_total <= 32 || status_seen % 32 == 0))
@@ -800,22 +955,32 @@
     rst_n = 1'b1;
   endtask
 
-  // Status request made by the testbench, its beat expected after a number of the case's status beats
-  task automatic queue_request(logic [15:0] tag, int place, int planned, logic [31:0] counts);
+  // Word offered by the testbench ahead of the case's next word
+  task automatic queue_word(logic cfg, logic sof, logic eof, logic [63:0] data);
     if (request_total >= MAX_REQUESTS) begin
-      fail("testbench fault: more than MAX_REQUESTS status requests");
+      fail("testbench fault: more than MAX_REQUESTS testbench words");
       return;
     end
-    request_words[request_total] = {4'b0100, 4'd2, 4'd0, 8'd0, 32'd0, tag};
-    request_expect[request_total] = {8'h10, 56'd0, 8'd0, counts, 8'd0, 4'd0, 4'd2, tag};
-    request_place[request_total] = place;
-    request_planned[request_total] = planned > HELD_LIMIT ? HELD_LIMIT : planned;
-    request_field[request_total] = -1;
+    request_words[request_total] = {1'b0, cfg, sof, eof, data};
     request_total++;
   endtask
 
+  // Status request made by the testbench, its beat expected after a number of the case's status beats
+  // The counts hold the marker errors under the rule of release 1.2, as the case files do.
+  task automatic queue_request(logic [15:0] tag, int place, int planned, logic [31:0] counts, int markers = -1);
+    request_expect[request_beats] = {8'h10, 56'd0, 8'd0, counts, 8'd0, 4'd0, 4'd2, tag};
+    request_word[request_beats] = request_total;
+    request_place[request_beats] = place;
+    request_planned[request_beats] = planned > HELD_LIMIT ? HELD_LIMIT : planned;
+    request_markers[request_beats] = markers;
+    request_field[request_beats] = -1;
+    request_beats++;
+    queue_word(1'b1, 1'b0, 1'b0, {4'd2, 4'd0, 8'd0, 32'd0, tag});
+  endtask
+
   task automatic wait_stream_done();
-    wait (sent == word_total && pixel_seen >= pixel_total && status_seen >= status_total && request_seen >= request_total);
+    wait (sent == word_total && pixel_seen >= pixel_total && status_seen >= status_total
+          && request_next == request_total && request_seen >= request_beats);
     repeat (QUIET_CYCLES) @(posedge clk);
     $display("stream done: %0d words, %0d pixel beats, %0d status beats; latency held to %0d cycles on %0d beats, %0d beats after backpressure not held",
              sent, pixel_seen, status_seen, LATENCY_LIMIT, latency_checked, latency_skipped);
@@ -865,6 +1030,8 @@
   task automatic run_reset();
     int reset_after;
     int held_before;
+    int markers_before;
+    int first_after;
     int first_hold;
     longint rise_cycle;
     int extra_cycles;
@@ -888,8 +1055,9 @@
     pre_phase = 1'b1;
     stream_on = 1'b1;
 
-    // Hold the first beat, so that the reset has a held count to clear
+    // Hold the first beat and lead with a discarded in_eof word, so that the reset has counts to clear
     hold_left = 12 + seed % 7;
+    queue_word(1'b0, 1'b0, 1'b1, 64'hFFFF_0000_FFFF_0000);
     power_up();
 
     wait (sent > reset_after);
@@ -897,19 +1065,27 @@
     #(fall_fraction * period_ns);
     rst_n = 1'b0;
     held_before = held_count;
+    markers_before = marker_count;
     ready_mode = 0;
     out_ready = 1'b1;
     $display("rst_n falls %0d cycles and %.2f of a period after line %0d, with %0d words sent and %0d held cycles counted, held low %0d cycles",
              extra_cycles, fall_fraction, reset_after, sent, held_before, low_cycles);
     repeat (low_cycles) @(posedge clk);
 
-    // Offer two status requests in place of the next word, the first to be held for a planned time
-    // The word is withdrawn only now, because until the core is in reset it may still transfer.
+    // Offer two status requests and a discarded in_eof word in place of the next word
+    // The case's word is withdrawn only now, because until the core is in reset it may still transfer. With an odd
+    // seed the in_eof word is the first word after the reset, otherwise it comes between the requests. The first
+    // request is held for a planned time.
     first_hold = 3 + seed % 5;
     offered = 1'b0;
     gap_left = 1;
-    queue_request(16'hE500 + 16'(seed), 0, 0, 32'd0);
-    queue_request(16'hE510 + 16'(seed), 0, first_hold, 32'd0);
+    first_after = request_total;
+    if (seed % 2 == 1)
+      queue_word(1'b0, 1'b0, 1'b1, 64'h0000_FFFF_0000_FFFF);
+    queue_request(16'hE500 + 16'(seed), 0, 0, 32'd0, seed % 2);
+    if (seed % 2 == 0)
+      queue_word(1'b0, 1'b0, 1'b1, 64'h0000_FFFF_0000_FFFF);
+    queue_request(16'hE510 + 16'(seed), 0, first_hold, 32'd0, 1);
     hold_left = first_hold;
     #(rise_fraction * period_ns);
     rst_n = 1'b1;
@@ -918,9 +1094,12 @@
              rise_fraction, sent, pre_pixel_seen, pre_pixel_total, pre_status_seen, pre_status_total);
     rise_cycle = cycle;
     wait_stream_done();
-    $display("the first status request was taken %0d cycles after rst_n rose", request_taken[0] - rise_cycle);
+    $display("the first word after the reset (%s) was taken %0d cycles after rst_n rose",
+             seed % 2 == 1 ? "a discarded in_eof word" : "a status request", request_taken[first_after] - rise_cycle);
     if (held_before == 0)
       fail("no held cycle came before the reset, so the clear of the held count went untested");
+    if (markers_before == 0)
+      fail("no marker error came before the reset, so the clear of the marker count went untested");
   endtask
 
   task automatic expect_value(string what, logic [31:0] got, logic [31:0] expected);
@@ -948,6 +1127,7 @@
   task automatic request_bist();
     logic [31:0] captured;
     logic [3:0] instruction;
+    ready_mark = cycle;
     tap.shift_ir(IR_BIST_CTRL, instruction);
     tap.shift_dr(1, 32'd0, captured);
     tap.shift_dr(1, 32'd1, captured);
@@ -1046,7 +1226,7 @@
     // Two status requests after the stream, the first held for a planned time
     wait (sent == word_total && pixel_seen >= pixel_total && status_seen >= status_total);
     counts = status_expect[status_total - 1][63:32];
-    first_request = request_total;
+    first_request = request_beats;
     queue_request(16'hB170, status_total, held_count, counts);
     queue_request(16'hB171, status_total, held_count + 9, counts);
     hold_left = 9;
@@ -1202,7 +1382,7 @@
   task automatic wait_requests();
     stream_on = 1'b1;
     last_progress = cycle;
-    wait (request_next == request_total && request_seen == request_total);
+    wait (request_next == request_total && request_seen == request_beats);
     stream_on = 1'b0;
   endtask
 
@@ -1258,12 +1438,26 @@
     word_total++;
   endtask
 
-  task automatic add_status_request(logic [15:0] tag, logic [15:0] frames, logic [7:0] markers);
-    add_word(1'b1, 1'b0, 1'b0, {4'd2, 4'd0, 8'd0, 32'd0, tag});
-    status_expect[status_total] = {8'h10, 56'd0, 8'd0, markers, 8'd0, frames, 8'd0, 4'd0, 4'd2, tag};
+  // Expected status beat, with the marker errors under the rule of release 1.2 and as planned under ECO 2
+  task automatic add_status(logic [15:0] tag, logic [3:0] opcode, logic [3:0] count, logic [7:0] result,
+                            logic [15:0] frames, logic [7:0] malformed, logic [7:0] markers, int planned);
+    status_expect[status_total] = {8'h10, 56'd0, 8'd0, markers, malformed, frames, result, count, opcode, tag};
+    status_planned[status_total] = planned;
     status_total++;
   endtask
 
+  task automatic add_status_request(logic [15:0] tag, logic [15:0] frames, logic [7:0] malformed, logic [7:0] markers,
+                                    int planned);
+    add_word(1'b1, 1'b0, 1'b0, {4'd2, 4'd0, 8'd0, 32'd0, tag});
+    add_status(tag, 4'd2, 4'd0, 8'd0, frames, malformed, markers, planned);
+  endtask
+
+  // Discarded words with in_eof, which count as marker errors from ECO 2 on
+  task automatic add_lost_frame_ends(int count);
+    for (int i = 0; i < count; i++)
+      add_word(1'b0, 1'b0, 1'b1, {32'hE0F0_0000, 32'(i)});
+  endtask
+
   // A background row gives gray 0 under any thresholds above 0, as after a core reset
   task automatic add_background_row(bit first, bit last);
     for (int j = 0; j < ROW_BEATS; j++) begin
@@ -1279,31 +1473,45 @@
 
   // Frames of one background row after a core reset, for the status counts
   // The status beats of the last frame queue up behind a held one, and the frame's marker error and in_eof
-  // arrive while the last of them still waits, so its counts must stay those of its own packet.
-  task automatic run_count_frames();
+  // arrive while the last of them still waits, so its counts must stay those of its own packet. The marker
+  // errors start from the count that the caller planned since the reset.
+  task automatic run_count_frames(int markers);
     int frames;
     int waiting;
+    int lost_word;
+    int gap;
     latency_on = 1'b0;
     ready_mode = 0;
     gap_mode = 0;
     frames = 0;
 
-    // Seven frames of one word that carries both markers
+    // Seven frames of one word that carries both markers, then an in_eof word that waits for the background rows
+    // and a discarded word without markers, which is not counted
     for (int f = 0; f < 7; f++) begin
       add_word(1'b0, 1'b1, 1'b1, 64'd0);
       add_background_row(1'b1, 1'b1);
     end
+    lost_word = word_total;
+    add_lost_frame_ends(1);
+    add_word(1'b0, 1'b0, 1'b0, 64'h0000_0000_FFFF_FFFF);
+    markers++;
+    add_status_request(16'hC0B0, 16'd7, 8'd0, 8'd0, markers);
     stream_on = 1'b1;
     last_progress = cycle;
     wait_all_beats();
     frames = 7;
-    $display("frame count: %0d frames of one word done at cycle %0d", frames, cycle);
+    gap = int'(word_cycle[lost_word] - word_cycle[lost_word - 1]);
+    $display("frame count: %0d frames of one word done at cycle %0d, the in_eof word after them taken %0d cycles after the last",
+             frames, cycle, gap);
+    if (gap < BACKGROUND_CYCLES)
+      fail($sformatf("the in_eof word after the last one-word frame was taken %0d cycles after it, before its %0d cycles of background rows",
+                     gap, BACKGROUND_CYCLES));
 
     // Fill the status queue while out_ready holds its first beat, then a marker error and in_eof
     hold_left = 48;
     add_word(1'b0, 1'b1, 1'b0, 64'd0);
     for (int k = 0; k < 5; k++)
-      add_status_request(16'hC0C0 + 16'(k), 16'(frames), 8'd0);
+      add_status_request(16'hC0C0 + 16'(k), 16'(frames), 8'd0, 8'd0, markers);
     waiting = word_total;
     add_word(1'b0, 1'b1, 1'b0, 64'd0);
     add_word(1'b0, 1'b0, 1'b1, 64'd0);
@@ -1316,15 +1524,37 @@
       $display("frame count: the marker error and in_eof were taken at cycle %0d while status beats waited", cycle);
     wait_all_beats();
     frames++;
+    markers++;
 
     // The counts after the eighth frame
-    add_status_request(16'hC0C8, 16'(frames), 8'd1);
+    add_status_request(16'hC0C8, 16'(frames), 8'd0, 8'd1, markers);
+    wait_all_beats();
+
+    // Lost frame ends up to two below the limit
+    add_lost_frame_ends(MARKER_LIMIT - 2 - markers);
+    markers = MARKER_LIMIT - 2;
+    add_status_request(16'hC0E0, 16'(frames), 8'd0, 8'd1, markers);
+
+    // A write out of range cut short by a lost frame end, which counts after the packet's beat
+    add_word(1'b1, 1'b0, 1'b0, {4'd1, 4'd3, 8'd6, 32'd0, 16'hC0E1});
+    add_word(1'b1, 1'b0, 1'b0, 64'h0F0F_0F0F_0F0F_0F0F);
+    add_lost_frame_ends(1);
+    add_status(16'hC0E1, 4'd1, 4'd3, 8'd3, 16'(frames), 8'd1, 8'd1, markers);
+    markers++;
+    add_status_request(16'hC0E2, 16'(frames), 8'd1, 8'd1, markers);
+
+    // The limit, where the count stays
+    add_lost_frame_ends(1);
+    markers = MARKER_LIMIT;
+    add_status_request(16'hC0E3, 16'(frames), 8'd1, 8'd1, markers);
+    add_lost_frame_ends(2);
+    add_status_request(16'hC0E4, 16'(frames), 8'd1, 8'd1, markers);
     wait_all_beats();
     repeat (QUIET_CYCLES) @(posedge clk);
     stream_on = 1'b0;
     $display("frame count: %0d frames, %0d pixel beats and %0d status beats at cycle %0d", frames, pixel_seen,
              status_seen, cycle);
-    run_tall_stripe(frames, 8'd1);
+    run_tall_stripe(frames, 8'd1, 8'd1, markers);
   endtask
 
   // Gray values of the stripe frame in beat 0 of each row, from the reference model
@@ -1350,7 +1580,7 @@
   // A feature stripe taller than 64 rows, with the bias table's feature entries at -8
   // Columns 10 to 18 are feature from row 0, so the column run of lane 18 passes 64. A feature pixel at column 19
   // of the last row gives pixel (18, 64) a vertical gradient, and its gray then depends on that run.
-  task automatic run_tall_stripe(logic [15:0] frames, logic [7:0] markers);
+  task automatic run_tall_stripe(logic [15:0] frames, logic [7:0] malformed, logic [7:0] markers, int planned);
     localparam int STRIPE_ROWS = 66;
     logic [63:0] data;
     int waiting;
@@ -1360,13 +1590,12 @@
     // be written, and the first holds the entries that the stripe's non-diagonal edges use.
     hold_left = 48;
     for (int k = 0; k < 5; k++)
-      add_status_request(16'hC0D0 + 16'(k), frames, markers);
+      add_status_request(16'hC0D0 + 16'(k), frames, malformed, markers, planned);
     waiting = word_total;
     add_word(1'b1, 1'b0, 1'b0, {4'd1, 4'd2, 8'd2, 32'd0, 16'hB1A5});
     add_word(1'b1, 1'b0, 1'b0, {8{8'h18}});
     add_word(1'b1, 1'b0, 1'b0, {8{8'h18}});
-    status_expect[status_total] = {8'h10, 56'd0, 8'd0, markers, 8'd0, frames, 8'd0, 4'd2, 4'd1, 16'hB1A5};
-    status_total++;
+    add_status(16'hB1A5, 4'd1, 4'd2, 8'd0, frames, malformed, markers, planned);
     stream_on = 1'b1;
     last_progress = cycle;
     wait (hold_left == 0);
@@ -1404,6 +1633,9 @@
     logic [31:0] captured;
     logic [3:0] instruction;
     longint requested;
+    longint rise_cycle;
+    int bist_word;
+    int reset_word;
     macro_index = -1;
     fault = "";
     if ($value$plusargs("sram_fault=%s", fault))
@@ -1432,13 +1664,24 @@
 
     requested = cycle;
     request_bist();
+
+    // Offer a discarded in_eof word while the run holds in_ready low
+    wait (in_ready === 1'b0);
+    bist_word = request_total;
+    queue_word(1'b0, 1'b0, 1'b1, 64'hB157_0000_0000_0001);
     read_status(captured);
     poll_done("BIST with a fault", captured);
     expect_value("BIST status with a fault", captured, expected);
     check_run_length("BIST with a fault", requested);
+    wait (request_next > bist_word);
+    if (request_taken[bist_word] != ready_rise_cycle)
+      fail($sformatf("the in_eof word offered during the BIST run was taken at cycle %0d, not when in_ready rose after the run at cycle %0d",
+                     request_taken[bist_word], ready_rise_cycle));
+    else
+      $display("discarded in_eof word taken at cycle %0d, the first after the BIST run", request_taken[bist_word]);
 
-    // A status request after the run still sees the saturated count
-    queue_request(16'hB15F, 0, HELD_LIMIT, 32'd0);
+    // A status request after the run still sees the saturated held count, and counts the in_eof word
+    queue_request(16'hB15F, 0, HELD_LIMIT, 32'd0, 1);
     wait_requests();
 
     // Read during the reset and in the first test clock cycle after it
@@ -1447,20 +1690,26 @@
     read_status(captured);
     expect_value("BIST status during a core reset", captured, expected);
 
-    // A status request offered during the reset is taken as soon as the core leaves it
-    queue_request(16'hE5F0, 0, 0, 32'd0);
+    // A discarded in_eof word and a status request offered during the reset are taken as soon as the core leaves it
+    reset_word = request_total;
+    queue_word(1'b0, 1'b0, 1'b1, 64'hE5F0_0000_0000_0001);
+    queue_request(16'hE5F0, 0, 0, 32'd0, 1);
     tap.stop_in_capture_dr();
     #(0.45 * period_ns);
     rst_n = 1'b1;
+    rise_cycle = cycle;
     tap.shift_dr_from_capture(STATUS_BITS, 32'd0, captured);
     expect_value("BIST status captured in the first test clock cycle after the reset", captured, expected);
     repeat (100) @(posedge clk);
     read_status(captured);
     expect_value("BIST status later", captured, expected);
-    if (request_seen < request_total)
+    if (request_seen < request_beats)
       fail("the status request offered during the core reset gave no status beat");
+    else
+      $display("discarded in_eof word taken %0d cycles after rst_n rose, the first word after the core reset",
+               request_taken[reset_word] - rise_cycle);
 
-    run_count_frames();
+    run_count_frames(1);
   endtask
 
   initial begin
@@ -1522,11 +1771,26 @@
     held_nonzero = 0;
     held_saturated = 0;
     held_waited = 0;
+    marker_count = 0;
+    marker_count_old = 0;
+    marker_in_frame = 1'b0;
+    marker_packet_left = 0;
+    marker_reset_edges = 0;
+    marker_predicted = -1;
+    marker_predicted_old = -1;
+    marker_checked = 0;
+    marker_changed = 0;
+    marker_discarded = 0;
+    marker_saturated = 0;
+    marker_planned = 0;
     request_total = 0;
     request_next = 0;
+    request_beats = 0;
     request_seen = 0;
     offered_request = 1'b0;
     ready_seen = 1'b0;
+    ready_low_start = 0;
+    ready_mark = 0;
     ready_fall_cycle = 0;
     ready_rise_cycle = 0;
     latency_on = 1'b1;
