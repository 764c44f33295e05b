# ==============================================================================
# rtl.patch: registered window handshake, release 1.1
# ==============================================================================
#
# The window handshake reached the window fill, the ramp filter's counters and
# the linearizer's request registers through the sequencer's unregistered
# fill_start and req_start. Release 1.0's worst setup endpoints were at
# win_ready (run 10, +0.099 ns at the slow corner), and with the kit's current
# standard-cell views the same path reads -0.001 ns. The sequencer now
# registers the handshake, so win_ready meets one gate before a flop, and the
# fill and the linearizer's request start one cycle later. A first sample in
# the cycle after the handshake is checked against the request that the
# sequencer holds, so the port behaviour is that of release 1.0.
#
--- a/rtl/linearizer.sv
+++ b/rtl/linearizer.sv
@@ -43,6 +43,15 @@
     logic [8:0]         expected_channel;
     logic [7:0]         samples_left;
     logic               transfer;
+    logic               check_active;
+    logic [8:0]         check_channel;
+    logic               held_view_match;
+    logic               held_channel_match;
+    logic               first_view_match;
+    logic               first_channel_match;
+    logic [8:0]         next_channel;
+    logic [7:0]         next_left;
+    logic               last_sample;
     logic               view_match;
     logic               channel_match;
     logic               accept;
@@ -115,10 +124,26 @@
     // Tag check
     // --------------------------------------------------------------------------
 
+    // A request starts in the cycle after its handshake, and the first sample
+    // may arrive in that cycle. Its tags are then checked against the request
+    // itself, which the sequencer holds. Both checks and both next values are
+    // formed side by side, so that req_start, a register output with many
+    // loads, only selects among them.
+    assign held_view_match     = (proj_view == request_view);
+    assign held_channel_match  = (proj_channel == expected_channel);
+    assign first_view_match    = (proj_view == req_view);
+    assign first_channel_match = (proj_channel == req_first);
+
+    assign check_active  = request_active || req_start;
+    assign check_channel = req_start ? req_first : expected_channel;
+    assign view_match    = req_start ? first_view_match : held_view_match;
+    assign channel_match = req_start ? first_channel_match : held_channel_match;
+    assign next_channel  = req_start ? req_first + 9'd1 : expected_channel + 9'd1;
+    assign next_left     = req_start ? req_count - 8'd1 : samples_left - 8'd1;
+    assign last_sample   = req_start ? req_count == 8'd1 : samples_left == 8'd1;
+
     assign transfer      = proj_valid && proj_ready;
-    assign view_match    = (proj_view == request_view);
-    assign channel_match = (proj_channel == expected_channel);
-    assign accept        = transfer && request_active && view_match && channel_match;
+    assign accept        = transfer && check_active && view_match && channel_match;
 
     // ready drops for one cycle after each accepted sample
     always_ff @(posedge clk or negedge rst_n) begin
@@ -128,29 +153,31 @@
             tag_error_inc <= 1'b0;
         end else begin
             proj_ready    <= !accept;
-            stale_inc     <= transfer && !(request_active && view_match);
-            tag_error_inc <= transfer && request_active && view_match && !channel_match;
+            stale_inc     <= transfer && !(check_active && view_match);
+            tag_error_inc <= transfer && check_active && view_match && !channel_match;
         end
     end
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             request_active <= 1'b0;
+        end else if (accept && last_sample) begin
+            request_active <= 1'b0;
         end else if (req_start) begin
             request_active <= 1'b1;
-        end else if (accept && samples_left == 8'd1) begin
-            request_active <= 1'b0;
         end
     end
 
     always_ff @(posedge clk) begin
         if (req_start) begin
-            request_view     <= req_view;
+            request_view <= req_view;
+        end
+        if (accept) begin
+            expected_channel <= next_channel;
+            samples_left     <= next_left;
+        end else if (req_start) begin
             expected_channel <= req_first;
             samples_left     <= req_count;
-        end else if (accept) begin
-            expected_channel <= expected_channel + 9'd1;
-            samples_left     <= samples_left - 8'd1;
         end
     end
 
@@ -168,9 +195,9 @@
         end
     end
 
-    // the address flop follows the expected channel, which equals the accepted one
+    // the address flop follows the checked channel, which equals the accepted one
     always_ff @(posedge clk) begin
-        chan_rd_addr <= expected_channel;
+        chan_rd_addr <= check_channel;
     end
 
     // sample waits for the table data
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -287,6 +287,9 @@
 
     // request and fill
     logic               window_ready;
+    logic               request_pending;
+    logic               handshake;
+    logic               handshake_q;
 
     // slot issue
     logic [SLOT_BITS-1:0] slots_left;
@@ -845,18 +848,27 @@
     // Request and fill
     // ==========================================================================
 
+    // The handshake is registered, so that win_ready meets one gate before a
+    // flop. The request still drops in the cycle after the handshake, and the
+    // fill and the linearizer's request start in that cycle.
+    assign win_valid = request_pending && !handshake_q;
+    assign handshake = win_valid && win_ready;
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            win_valid    <= 1'b0;
-            window_ready <= 1'b0;
+            request_pending <= 1'b0;
+            handshake_q     <= 1'b0;
+            window_ready    <= 1'b0;
         end else begin
+            handshake_q <= handshake;
+
             // an empty window is ready without a request
             if (running && step == 6'(STEP_REQUEST)) begin
-                win_valid    <= !empty_q;
-                window_ready <= empty_q;
+                request_pending <= !empty_q;
+                window_ready    <= empty_q;
             end else begin
-                if (win_valid && win_ready) begin
-                    win_valid <= 1'b0;
+                if (handshake_q) begin
+                    request_pending <= 1'b0;
                 end
                 if (fill_done) begin
                     window_ready <= 1'b1;
@@ -867,8 +879,8 @@
         end
     end
 
-    assign req_start  = win_valid && win_ready;
-    assign fill_start = win_valid && win_ready;
+    assign req_start  = handshake_q;
+    assign fill_start = handshake_q;
     assign win_view   = prep_view;
     assign win_first  = prep_first_channel;
     assign win_count  = prep_count;
