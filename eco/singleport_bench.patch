diff -ruN a/tb/ebe_tb.sv b/tb/ebe_tb.sv
--- a/tb/ebe_tb.sv
+++ b/tb/ebe_tb.sv
@@ -11,9 +11,9 @@
   localparam int ROW_BEATS = 256;
   localparam int LATENCY_LIMIT = 20;
 
-  localparam int MAX_WORDS = 16384;
-  localparam int MAX_BEATS = 32768;
-  localparam int MAX_STATUS = 1024;
+  localparam int MAX_WORDS = 32768;
+  localparam int MAX_BEATS = 65536;
+  localparam int MAX_STATUS = 4096;
   localparam int MAX_ERRORS = 20;
   localparam int STALL_LIMIT = 6000;
   localparam int QUIET_CYCLES = 300;
@@ -258,6 +258,11 @@
 
   task automatic finish_run();
     errors += tap.errors;
+    if (pixel_total > MAX_BEATS) begin
+      $display("ERROR cycle %0d: testbench fault: %0d pixel beats planned, %0d fit, so the rest went unchecked", cycle,
+               pixel_total, MAX_BEATS);
+      errors++;
+    end
     $display("held field: %0d status beats checked, %0d nonzero, %0d at %0d, %0d held while offered; %0d held cycles since the last core reset",
              held_checked, held_nonzero, held_saturated, HELD_LIMIT, held_waited, held_total);
     $display("marker field: %0d status beats checked, %0d above the release 1.2 count, %0d at %0d, %0d against planned values; %0d discarded in_eof words",
@@ -909,6 +914,10 @@
     int unsigned draw;
     if (gap_mode == 0)
       return 0;
+    if (gap_mode == 2)
+      return paired_gap();
+    if (gap_mode == 3)
+      return 2;
     draw = next_random() % 100;
     if (draw < 55)
       return 0;
@@ -919,6 +928,17 @@
     return 17 + next_random() % 64;
   endfunction
 
+  // Gaps in pairs, a lead of 0 to 4 falling edges and then 1 to 5, so that every lost run of 0 to 4 cycles comes at
+  // both word phases and at every word of a row over the case. A gap of one falling edge loses no cycle, because
+  // the port takes a bitmap word at most every second cycle. The in_eof word always comes one cycle late.
+  function automatic int paired_gap();
+    int pair;
+    if (sent < word_total && !input_words[sent][66] && input_words[sent][64])
+      return 2;
+    pair = (sent / 2) % 25;
+    return sent % 2 == 0 ? pair / 5 : 1 + pair % 5;
+  endfunction
+
   // Backpressure in segments: ready, random, or held low; or low in a set share of cycles
   function automatic logic next_ready();
     if (ready_mode == 0)
@@ -1916,7 +1936,13 @@
   endtask
 
   // Words and beats of frames made by the testbench, added to the stream
+  // A word or status beat past the end of its array would be lost, and read back as unknown or 0, so the stream
+  // would no longer be the one that the run plans.
   task automatic add_word(logic cfg, logic sof, logic eof, logic [63:0] data);
+    if (word_total >= MAX_WORDS) begin
+      fail($sformatf("testbench fault: word %0d does not fit in %0d words", word_total, MAX_WORDS));
+      finish_run();
+    end
     input_words[word_total] = {1'b0, cfg, sof, eof, data};
     word_total++;
   endtask
@@ -1924,6 +1950,10 @@
   // Expected status beat, with the marker errors under the rule of release 1.2 and as planned under ECO 2
   task automatic add_status(logic [15:0] tag, logic [3:0] opcode, logic [3:0] count, logic [7:0] result,
                             logic [15:0] frames, logic [7:0] malformed, logic [7:0] markers, int planned);
+    if (status_total >= MAX_STATUS) begin
+      fail($sformatf("testbench fault: status beat %0d does not fit in %0d", status_total, MAX_STATUS));
+      finish_run();
+    end
     status_expect[status_total] = {8'h10, 56'd0, 8'd0, markers, malformed, frames, result, count, opcode, tag};
     status_planned[status_total] = planned;
     status_total++;
@@ -2656,6 +2686,164 @@
     $display("frame checks: %0d pixel beats and %0d status beats in all at cycle %0d", pixel_seen, status_seen, cycle);
   endtask
 
+  // Case replayed after a core reset
+  task automatic replay_case(string name);
+    load_case(name);
+    cycle_limit += cycle;
+    sent = 0;
+    offered = 1'b0;
+    gap_left = 0;
+    pixel_seen = 0;
+    status_seen = 0;
+    pre_pixel_seen = 0;
+    pre_status_seen = 0;
+  endtask
+
+  // Put a status request between every two bitmap words of a frame
+  // The case's packets come only between frames, so each request carries the counts of the case's last status beat
+  // before it. Completing lines move with their words, so that the latency check stays right.
+  task automatic spread_requests();
+    logic [67:0] words [$];
+    logic [135:0] statuses [$];
+    int moved [MAX_WORDS];
+    int packet_left;
+    int ended;
+    int placed;
+    int requests;
+    logic [31:0] counts;
+    logic [15:0] tag;
+    packet_left = 0;
+    ended = 0;
+    placed = 0;
+    requests = 0;
+    counts = 32'd0;
+    for (int i = 0; i < word_total; i++) begin
+      moved[i] = words.size();
+      words.push_back(input_words[i]);
+
+      // Find where the case's packets end
+      if (input_words[i][66]) begin
+        if (packet_left > 0) begin
+          packet_left--;
+          if (packet_left == 0)
+            ended++;
+        end else if (input_words[i][63:60] == 4'd1 && input_words[i][59:56] != 4'd0 && input_words[i][47:16] == '0)
+          packet_left = input_words[i][59:56];
+        else
+          ended++;
+        continue;
+      end
+      if (packet_left > 0) begin
+        packet_left = 0;
+        ended++;
+      end
+
+      // Add a request after every bitmap word that is not the frame's last
+      if (i + 1 < word_total && !input_words[i][64] && !input_words[i + 1][66] && !input_words[i + 1][65]) begin
+        while (placed < ended) begin
+          statuses.push_back(status_expect[placed]);
+          counts = status_expect[placed][63:32];
+          placed++;
+        end
+        tag = 16'hC000 + 16'(requests % 4096);
+        words.push_back({1'b0, 1'b1, 1'b0, 1'b0, 4'd2, 4'd0, 8'd0, 32'd0, tag});
+        statuses.push_back({8'h10, 56'd0, 8'd0, counts, 8'd0, 4'd0, 4'd2, tag});
+        requests++;
+      end
+    end
+    while (placed < status_total) begin
+      statuses.push_back(status_expect[placed]);
+      placed++;
+    end
+    if (words.size() > MAX_WORDS || statuses.size() > MAX_STATUS) begin
+      fail($sformatf("testbench fault: %0d words and %0d status beats do not fit", words.size(), statuses.size()));
+      finish_run();
+    end
+
+    // Write the new stream back
+    for (int i = 0; i < pixel_total; i++)
+      pixel_complete[i][19:0] = 20'(moved[pixel_complete[i][19:0]]);
+    word_total = words.size();
+    status_total = statuses.size();
+    for (int i = 0; i < word_total; i++) begin
+      input_words[i] = words[i];
+      previous_bitmap[i] = -1;
+      for (int k = i - 1; k >= 0 && k >= i - 2; k--)
+        if (!words[k][66]) begin
+          previous_bitmap[i] = k;
+          break;
+        end
+    end
+    for (int i = 0; i < status_total; i++) begin
+      status_expect[i] = statuses[i];
+      status_planned[i] = -1;
+    end
+    cycle_limit += 64'd8 * requests * WORD_CYCLES;
+    $display("case %s: %0d status requests put between bitmap words, %0d words in all", case_name, requests,
+             word_total);
+  endtask
+
+  // Case replayed after a core reset with its own gaps and backpressure
+  // A gap that loses one cycle makes the distance row hold the write-back of both slots of the next word.
+  task automatic run_replay(string name, int gaps, int backpressure, bit spread);
+    ready_mode = 0;
+    out_ready = 1'b1;
+    core_reset(8, 0.3, 0.6);
+    repeat (8) @(posedge clk);
+    replay_case(name);
+    if (spread)
+      spread_requests();
+    $display("replay of %s at cycle %0d: gap mode %0d, backpressure mode %0d", name, cycle, gaps, backpressure);
+    gap_mode = gaps;
+    ready_mode = backpressure;
+    stream_on = 1'b1;
+    last_progress = cycle;
+    wait_stream_done();
+  endtask
+
+  // Core reset while the distance row holds write-backs
+  // With one lost cycle after every word nearly every advancing cycle holds a write. The first frame of random1 is
+  // cut in row 10, whose output must be a prefix of the case's, and the case is then replayed whole.
+  task automatic run_held_reset();
+    int cut;
+    ready_mode = 0;
+    out_ready = 1'b1;
+    core_reset(8, 0.3, 0.6);
+    repeat (8) @(posedge clk);
+    replay_case("random1");
+    for (int i = 0; i < pixel_total; i++)
+      pre_pixel_expect[i] = pixel_expect[i];
+    for (int i = 0; i < status_total; i++)
+      pre_status_expect[i] = status_expect[i];
+    pre_pixel_total = pixel_total;
+    pre_status_total = status_total;
+    cut = 1300 + 11 * seed;
+    pre_phase = 1'b1;
+    gap_mode = 3;
+    stream_on = 1'b1;
+    last_progress = cycle;
+
+    // Cut the frame at a phase set by the seed
+    wait (sent > cut);
+    repeat (seed % 3) @(posedge clk);
+    #((0.1 + 0.2 * (seed % 4)) * period_ns);
+    rst_n = 1'b0;
+    stream_on = 1'b0;
+    $display("held reset: rst_n falls at cycle %0d after line %0d, %0d pixel beats out", cycle, sent - 1, pre_pixel_seen);
+    repeat (6) @(posedge clk);
+
+    // Offer the case again from its first word
+    if (pre_pixel_seen == 0)
+      fail("held reset: no pixel beat came before the reset, so the cut frame went unchecked");
+    replay_case("random1");
+    pre_phase = 1'b0;
+    #(0.5 * period_ns);
+    rst_n = 1'b1;
+    stream_on = 1'b1;
+    last_progress = cycle;
+    wait_stream_done();
+  endtask
+
   // Port timing
   realtime      last_rise_time;
   realtime      last_tck_fall;
@@ -2834,12 +3022,25 @@
 
     case (test_name)
       "workload":      run_workload();
-      "random1":       run_stream("random1", 1, 1, 1'b1);
-      "random2":       run_stream("random2", 1, 1, 1'b1);
-      "midrow_config": run_stream("midrow_config", 0, 0, 1'b1);
+      "random1": begin
+        run_stream("random1", 1, 1, 1'b1);
+        run_replay("random1", 2, 0, 1'b0);
+      end
+      "random2": begin
+        run_stream("random2", 1, 1, 1'b1);
+        run_replay("random2", 0, 0, 1'b1);
+      end
+      "midrow_config": begin
+        run_stream("midrow_config", 0, 0, 1'b1);
+        run_replay("random1", 3, 1, 1'b0);
+      end
       "malformed":     run_stream("malformed", 1, 1, 1'b0);
       "edges":         run_stream("edges", 0, 0, 1'b1);
-      "reset":         run_reset();
+      "reset": begin
+        run_reset();
+        if (seed % 2 == 1)
+          run_held_reset();
+      end
       "tap_bist":      run_tap_bist();
       "tap_fault":     run_tap_fault();
       default:         fail($sformatf("unknown test %s", test_name));
