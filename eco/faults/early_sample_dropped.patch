# deliberate test bug: the linearizer checks a first sample that arrives in the
# cycle after the window handshake against its idle request registers instead
# of the request's own fields, so such a sample is dropped.
--- a/build/eco/src/rtl/linearizer.sv
+++ b/build/eco/src/rtl/linearizer.sv
@@ -166,12 +166,12 @@
     assign first_last_sample   = (req_count == 8'd1);
 
     assign check_active  = request_active || start_q;
-    assign check_channel = start_q ? req_first : expected_channel;
-    assign view_match    = (start_q && first_view_match) || (!start_q && held_view_match);
-    assign channel_match = (start_q && first_channel_match) || (!start_q && held_channel_match);
-    assign next_channel  = ({9{start_q}} & first_next_channel) | ({9{!start_q}} & held_next_channel);
-    assign next_left     = ({8{start_q}} & first_next_left) | ({8{!start_q}} & held_next_left);
-    assign last_sample   = (start_q && first_last_sample) || (!start_q && held_last_sample);
+    assign check_channel = expected_channel;
+    assign view_match    = held_view_match;
+    assign channel_match = held_channel_match;
+    assign next_channel  = held_next_channel;
+    assign next_left     = held_next_left;
+    assign last_sample   = held_last_sample;
 
     assign transfer      = proj_valid && proj_ready;
     assign accept        = transfer && check_active && view_match && channel_match;
