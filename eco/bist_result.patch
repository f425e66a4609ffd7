diff -ruN a/rtl/ebe_mbist.sv b/rtl/ebe_mbist.sv
--- a/rtl/ebe_mbist.sv
+++ b/rtl/ebe_mbist.sv
@@ -289,6 +289,9 @@
   end
 
   // Run state and result
+  // Done falls when a request is taken, and a run that ends with a request
+  // queued leaves it low, so that a high done always belongs to the last run
+  // taken after the latest request, which the test clock's copy relies on.
   always_ff @(posedge clk) begin
     if (rst) begin
       running <= 1'b0;
@@ -304,6 +307,8 @@
         fail_map <= errors;
       if (update_last)
         done <= 1'b1;
+      if (request_rise || (update_last && pending))
+        done <= 1'b0;
     end
   end
 
diff -ruN a/rtl/ebe_tap.sv b/rtl/ebe_tap.sv
--- a/rtl/ebe_tap.sv
+++ b/rtl/ebe_tap.sv
@@ -43,8 +43,8 @@
   logic [31:0] shifted;
   logic        request_write;
   logic        done_sync;
-  logic        done_last;
-  logic        done_rise;
+  logic [1:0]  request_history;
+  logic        settled;
   logic        armed;
   logic        done_copy;
   logic [19:0] fail_copy;
@@ -138,15 +138,20 @@
     .q   (done_sync)
   );
 
+  // Request history
   always_ff @(posedge tck) begin
-    done_last <= done_sync;
+    request_history <= {request_history[0], bist_request};
   end
 
-  assign done_rise = done_sync & ~done_last;
-
-  // Result copy. A new request clears and arms it, and the first rising
-  // edge of done afterwards loads the fail map, which has been stable since
-  // the cycle before done rose in the core.
+  // Mark the first two tck edges after the request rises, which is exactly
+  // when a request arms the copy. Until then the synchronizer can still hold
+  // done from before the core took the request, whether tck runs or stops.
+  assign settled = ~(bist_request & ~request_history[0]) & ~(request_history[0] & ~request_history[1]);
+
+  // Result copy. A new request clears and arms it. Once settled, a high done
+  // is the end of the last run that the core took after the request, and it
+  // loads the fail map, which the core has held since done rose, at least two
+  // tck cycles earlier.
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
       armed <= 1'b0;
@@ -156,7 +161,7 @@
       armed <= 1'b1;
       done_copy <= 1'b0;
       fail_copy <= '0;
-    end else if (armed && done_rise) begin
+    end else if (armed && settled && done_sync) begin
       armed <= 1'b0;
       done_copy <= 1'b1;
       fail_copy <= fail_map;
