# deliberate test bug: the linearizer checks a first sample that arrives in the
# cycle after the window handshake against its idle request registers instead
# of the request's own fields, so such a sample is dropped.
--- a/build/eco/src/rtl/linearizer.sv
+++ b/build/eco/src/rtl/linearizer.sv
@@ -123,9 +123,9 @@
     // may arrive in that cycle. Its tags are then checked against the request
     // itself, which the sequencer holds.
     assign check_active  = request_active || req_start;
-    assign check_view    = req_start ? req_view : request_view;
-    assign check_channel = req_start ? req_first : expected_channel;
-    assign check_left    = req_start ? req_count : samples_left;
+    assign check_view    = request_view;
+    assign check_channel = expected_channel;
+    assign check_left    = samples_left;
 
     assign transfer      = proj_valid && proj_ready;
     assign view_match    = (proj_view == check_view);
