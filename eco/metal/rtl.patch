# ==============================================================================
# rtl.patch: win_valid from the request flop, release 1.2
# ==============================================================================
#
# Applied after release 1.1's patch. In 1.1, win_valid was the request flop
# gated by the registered handshake. In run 15's views its clock-to-output was
# 2.50 ns later than release 1.0's at the slow corner, and its setup slack on
# the 3.3 ns output budget fell from +3.464 ns to +0.838 ns. The request flop
# now drives win_valid alone and clears on the handshake itself, so win_valid
# still falls in the cycle after the handshake. The registered handshake
# still starts the fill, and the linearizer still registers req_start. Every
# port behaves as in 1.1, cycle for cycle.
#
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -853,8 +853,12 @@
     // fill starts in that cycle. req_start stays the handshake itself, as in
     // release 1.0, and the linearizer registers it next to its request
     // registers, so its request also starts in that cycle.
-    assign win_valid = request_pending && !handshake_q;
-    assign handshake = win_valid && win_ready;
+    //
+    // win_valid is the request flop's own output, which the acquisition
+    // buffer's 3.3 ns input budget assumes, so the flop clears on the
+    // handshake itself and not on its registered copy.
+    assign win_valid = request_pending;
+    assign handshake = request_pending && win_ready;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -869,7 +873,7 @@
                 request_pending <= !empty_q;
                 window_ready    <= empty_q;
             end else begin
-                if (handshake_q) begin
+                if (handshake) begin
                     request_pending <= 1'b0;
                 end
                 if (fill_done) begin
