# deliberate test bug: the linearizer checks a first sample that arrives in the
# cycle after the window handshake against its idle request registers instead
# of the request's own fields, so such a sample is dropped.
--- a/build/eco/src/rtl/linearizer.sv
+++ b/build/eco/src/rtl/linearizer.sv
@@ -135,12 +135,12 @@
     assign first_channel_match = (proj_channel == req_first);
 
     assign check_active  = request_active || req_start;
-    assign check_channel = req_start ? req_first : expected_channel;
-    assign view_match    = req_start ? first_view_match : held_view_match;
-    assign channel_match = req_start ? first_channel_match : held_channel_match;
-    assign next_channel  = req_start ? req_first + 9'd1 : expected_channel + 9'd1;
-    assign next_left     = req_start ? req_count - 8'd1 : samples_left - 8'd1;
-    assign last_sample   = req_start ? req_count == 8'd1 : samples_left == 8'd1;
+    assign check_channel = expected_channel;
+    assign view_match    = held_view_match;
+    assign channel_match = held_channel_match;
+    assign next_channel  = expected_channel + 9'd1;
+    assign next_left     = samples_left - 8'd1;
+    assign last_sample   = samples_left == 8'd1;
 
     assign transfer      = proj_valid && proj_ready;
     assign accept        = transfer && check_active && view_match && channel_match;
