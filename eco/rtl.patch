# ==============================================================================
# rtl.patch: registered window handshake, release 1.1
# ==============================================================================
#
# The window handshake reached the window fill, the ramp filter's counters and
# the linearizer's request registers through the sequencer's unregistered
# fill_start and req_start. Release 1.0's worst setup endpoints were at
# win_ready (run 10, +0.099 ns at the slow corner), and with the kit's current
# standard-cell views the same path reads -0.001 ns. The sequencer now
# registers the handshake for the fill, and the linearizer registers it for
# its request registers, so win_ready meets one gate before a flop, and the
# fill and the linearizer's request start one cycle later. A first sample in
# the cycle after the handshake is checked against the request that the
# sequencer holds, so the port behaviour is that of release 1.0.
#
--- a/rtl/linearizer.sv
+++ b/rtl/linearizer.sv
@@ -13,7 +13,8 @@
     input  logic [8:0]    proj_channel,
     input  logic [9:0]    proj_view,
 
-    // window request from the sequencer
+    // window request from the sequencer; req_start is the handshake itself,
+    // which is registered here
     input  logic          req_start,
     input  logic [9:0]    req_view,
     input  logic [8:0]    req_first,
@@ -43,6 +44,22 @@
     logic [8:0]         expected_channel;
     logic [7:0]         samples_left;
     logic               transfer;
+    logic               start_q;
+    logic               check_active;
+    logic [8:0]         check_channel;
+    (* keep *) logic       held_view_match;
+    (* keep *) logic       held_channel_match;
+    (* keep *) logic       first_view_match;
+    (* keep *) logic       first_channel_match;
+    (* keep *) logic [8:0] held_next_channel;
+    (* keep *) logic [8:0] first_next_channel;
+    (* keep *) logic [7:0] held_next_left;
+    (* keep *) logic [7:0] first_next_left;
+    (* keep *) logic       held_last_sample;
+    (* keep *) logic       first_last_sample;
+    logic [8:0]         next_channel;
+    logic [7:0]         next_left;
+    logic               last_sample;
     logic               view_match;
     logic               channel_match;
     logic               accept;
@@ -115,10 +132,49 @@
     // Tag check
     // --------------------------------------------------------------------------
 
+    // A request starts in the cycle after its handshake, and the first sample
+    // may arrive in that cycle. Its tags are then checked against the request
+    // itself, which the sequencer holds. Both checks and both next values are
+    // formed side by side, so that start_q, a register output with many
+    // loads, only selects among them. Each candidate is a kept net and each
+    // select is written as and-or: with plain selects, synthesis shares one
+    // comparator and one incrementer behind the select, which put the start
+    // ahead of the compare and the carry chain, 13 gates before the
+    // registers, and the routed ECO missed setup by 2.1 ns at the slow corner
+    // (run 13). Here the start only selects, ahead of the accept term.
+    //
+    // The handshake is registered here, next to the request registers, so
+    // that the start's 40-odd loads sit close to their register. A copy of
+    // it in the sequencer, 400 um away, drove them through six buffers.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            start_q <= 1'b0;
+        end else begin
+            start_q <= req_start;
+        end
+    end
+
+    assign held_view_match     = (proj_view == request_view);
+    assign held_channel_match  = (proj_channel == expected_channel);
+    assign first_view_match    = (proj_view == req_view);
+    assign first_channel_match = (proj_channel == req_first);
+    assign held_next_channel   = expected_channel + 9'd1;
+    assign first_next_channel  = req_first + 9'd1;
+    assign held_next_left      = samples_left - 8'd1;
+    assign first_next_left     = req_count - 8'd1;
+    assign held_last_sample    = (samples_left == 8'd1);
+    assign first_last_sample   = (req_count == 8'd1);
+
+    assign check_active  = request_active || start_q;
+    assign check_channel = start_q ? req_first : expected_channel;
+    assign view_match    = (start_q && first_view_match) || (!start_q && held_view_match);
+    assign channel_match = (start_q && first_channel_match) || (!start_q && held_channel_match);
+    assign next_channel  = ({9{start_q}} & first_next_channel) | ({9{!start_q}} & held_next_channel);
+    assign next_left     = ({8{start_q}} & first_next_left) | ({8{!start_q}} & held_next_left);
+    assign last_sample   = (start_q && first_last_sample) || (!start_q && held_last_sample);
+
     assign transfer      = proj_valid && proj_ready;
-    assign view_match    = (proj_view == request_view);
-    assign channel_match = (proj_channel == expected_channel);
-    assign accept        = transfer && request_active && view_match && channel_match;
+    assign accept        = transfer && check_active && view_match && channel_match;
 
     // ready drops for one cycle after each accepted sample
     always_ff @(posedge clk or negedge rst_n) begin
@@ -128,29 +184,31 @@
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
-        end else if (req_start) begin
-            request_active <= 1'b1;
-        end else if (accept && samples_left == 8'd1) begin
+        end else if (accept && last_sample) begin
             request_active <= 1'b0;
+        end else if (start_q) begin
+            request_active <= 1'b1;
         end
     end
 
     always_ff @(posedge clk) begin
-        if (req_start) begin
-            request_view     <= req_view;
+        if (start_q) begin
+            request_view <= req_view;
+        end
+        if (accept) begin
+            expected_channel <= next_channel;
+            samples_left     <= next_left;
+        end else if (start_q) begin
             expected_channel <= req_first;
             samples_left     <= req_count;
-        end else if (accept) begin
-            expected_channel <= expected_channel + 9'd1;
-            samples_left     <= samples_left - 8'd1;
         end
     end
 
@@ -168,9 +226,9 @@
         end
     end
 
-    // the address flop follows the expected channel, which equals the accepted one
+    // the address flop follows the checked channel, which equals the accepted one
     always_ff @(posedge clk) begin
-        chan_rd_addr <= expected_channel;
+        chan_rd_addr <= check_channel;
     end
 
     // sample waits for the table data
@@ -340,7 +398,7 @@
     // Requests never overlap in the pipeline, so the output channel is counted from
     // the request's first channel instead of being carried through every stage.
     always_ff @(posedge clk) begin
-        if (req_start) begin
+        if (start_q) begin
             lin_channel <= req_first;
         end else if (lin_valid) begin
             lin_channel <= lin_channel + 9'd1;
@@ -362,11 +420,11 @@
         else $error("linearizer output samples in consecutive cycles");
 
     a_request_idle: assert property (@(posedge clk) disable iff (!rst_n)
-        req_start |-> !request_active && valid_pipe == '0)
+        start_q |-> !request_active && valid_pipe == '0)
         else $error("request started while the previous one is still in the pipeline");
 
     a_request_count: assert property (@(posedge clk) disable iff (!rst_n)
-        req_start |-> req_count != 8'd0)
+        start_q |-> req_count != 8'd0)
         else $error("request with zero samples");
 
 `endif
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
@@ -845,18 +848,29 @@
     // Request and fill
     // ==========================================================================
 
+    // The handshake is registered, so that win_ready meets one gate before a
+    // flop. The request still drops in the cycle after the handshake, and the
+    // fill starts in that cycle. req_start stays the handshake itself, as in
+    // release 1.0, and the linearizer registers it next to its request
+    // registers, so its request also starts in that cycle.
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
@@ -868,7 +882,7 @@
     end
 
     assign req_start  = win_valid && win_ready;
-    assign fill_start = win_valid && win_ready;
+    assign fill_start = handshake_q;
     assign win_view   = prep_view;
     assign win_first  = prep_first_channel;
     assign win_count  = prep_count;
