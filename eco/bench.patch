# ==============================================================================
# bench.patch: first samples in the cycle after the handshake, release 1.1
# ==============================================================================
#
# The interface specification (sections 2.3 and 3.2) lets a request's first
# sample arrive in the cycle after the window handshake, and release 1.1 checks
# that sample against the request's own fields while the linearizer's request
# registers are still idle. The tags run now answers some of its requests in
# that cycle, among its wrong-tag and stale samples, and fails if none was
# answered early.
#
--- a/tb/fanbeam_tb.sv
+++ b/tb/fanbeam_tb.sv
@@ -449,9 +449,13 @@
   int          queue_first [16];
   int          queue_count [16];
   int          queue_due   [16];
+  int          queue_taken [16];
   int          queue_head  = 0;
   int          queue_tail  = 0;
 
+  // handshake cycle whose request the sample process answers at once
+  int          early_claim = -1;
+
   always @(posedge clk) begin
     if (!rst_n) begin
       win_waiting = 1'b0;
@@ -474,14 +478,18 @@
         if (request_index < REQUEST_MAX)
           request_cycle[request_index] = clk_cycle;
         request_index++;
-        if (queue_tail - queue_head >= 16) begin
-          fail("more than 16 window requests outstanding");
-        end else begin
-          queue_view[queue_tail % 16]  = int'(win_view);
-          queue_first[queue_tail % 16] = int'(win_first);
-          queue_count[queue_tail % 16] = int'(win_count);
-          queue_due[queue_tail % 16]   = clk_cycle + random_range(latency_min, latency_max);
-          queue_tail++;
+        // queued unless the sample process answers it at this edge
+        if (early_claim != clk_cycle) begin
+          if (queue_tail - queue_head >= 16) begin
+            fail("more than 16 window requests outstanding");
+          end else begin
+            queue_view[queue_tail % 16]  = int'(win_view);
+            queue_first[queue_tail % 16] = int'(win_first);
+            queue_count[queue_tail % 16] = int'(win_count);
+            queue_due[queue_tail % 16]   = clk_cycle + random_range(latency_min, latency_max);
+            queue_taken[queue_tail % 16] = clk_cycle;
+            queue_tail++;
+          end
         end
       end else if (win_valid) begin
         win_waiting = 1'b1;
@@ -522,6 +530,10 @@
 
   int  idle_budget     = 0;
 
+  int  early_percent   = 0;
+  bit  early_presented = 1'b0;
+  int  early_answers   = 0;
+
   function automatic logic [15:0] row_sample(input int view, input int channel);
     int index;
 
@@ -546,6 +558,11 @@
   always @(posedge clk) begin
     int wrong;
 
+    // early first sample taken in the cycle after the handshake
+    if (early_presented && proj_valid && proj_ready)
+      early_answers++;
+    early_presented = 1'b0;
+
     // sample taken in this edge
     if (proj_valid && proj_ready && presented != SAMPLE_NONE) begin
       if (checks_on && !rst_n)
@@ -607,6 +624,24 @@
       gap_left = 0;
     end
 
+    // Early answer, with the first sample in the cycle after the handshake. The window process may run
+    // before or after this one at the same edge, so the request is taken off the queue when it is already
+    // there, and early_claim keeps it out otherwise.
+    if (early_percent > 0 && checks_on && rst_n && win_valid && win_ready && !answer_active && presented == SAMPLE_NONE
+        && (queue_head == queue_tail || (queue_tail - queue_head == 1 && queue_taken[queue_head % 16] == clk_cycle))
+        && chance(early_percent)) begin
+      early_claim = clk_cycle;
+      queue_head = queue_tail;
+      answer_active   = 1'b1;
+      answer_stale    = 1'b0;
+      answer_view     = int'(win_view);
+      answer_next     = int'(win_first);
+      answer_left     = int'(win_count);
+      answer_taken    = 0;
+      early_presented = 1'b1;
+      present(SAMPLE_GOOD, answer_view, answer_next, row_sample(answer_view, answer_next));
+    end
+
     // next answer
     if (!answer_active && queue_head != queue_tail && rst_n && clk_cycle >= queue_due[queue_head % 16]) begin
       answer_active  = 1'b1;
@@ -1711,12 +1746,20 @@
   // ============================================================================
 
   task automatic test_tags();
+    int early_before;
+    int requests;
+
     load_case("small");
     acquisition_default();
     program_registers(1'b1);
 
+    // Each request is answered in the cycle after its handshake with a chance of one in two, so that the
+    // tag check also meets a first sample before the request is registered.
+    requests = 0;
     for (int pass = 0; pass < 2; pass++) begin
       acquisition_random();
+      early_percent       = 50;
+      early_before        = early_answers;
       inject_tag_percent  = (pass == 0) ? 8 : 3;
       inject_view_percent = (pass == 0) ? 5 : 10;
       inject_idle_percent = (pass == 0) ? 20 : 60;
@@ -1724,14 +1767,21 @@
       inject_tag_percent  = 0;
       inject_view_percent = 0;
       inject_idle_percent = 0;
+      early_percent       = 0;
       repeat (20) @(posedge clk);
       note($sformatf("tags pass %0d: %0d wrong-channel and %0d stale samples taken", pass, sent_tag_errors, sent_stale));
+      note($sformatf("tags pass %0d: %0d of %0d requests answered in the cycle after the handshake", pass,
+                     early_answers - early_before, expect_request_count));
+      requests += expect_request_count;
       if (sent_tag_errors == 0 || sent_stale == 0)
         fail("tags: no wrong sample was taken");
       check_counters(sent_stale, sent_tag_errors, records_since_clear, $sformatf("tags pass %0d", pass));
       clear_counts();
       check_counters(0, 0, 0, "after CLEAR_COUNTS");
     end
+    note($sformatf("tags: %0d of %0d requests answered in the cycle after the handshake", early_answers, requests));
+    if (early_answers == 0)
+      fail("tags: no request answered in the cycle after the handshake");
 
     // the stale count saturates
     idle_budget = 65_600;
