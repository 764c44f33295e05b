# deliberate test bug: the request flop still clears on the registered
# handshake, as in release 1.1, so that win_valid, now its bare output, stays
# high for one cycle after the handshake.
--- a/build/metal/src/rtl/sequencer.sv
+++ b/build/metal/src/rtl/sequencer.sv
@@ -873,7 +873,7 @@
                 request_pending <= !empty_q;
                 window_ready    <= empty_q;
             end else begin
-                if (handshake) begin
+                if (handshake_q) begin
                     request_pending <= 1'b0;
                 end
                 if (fill_done) begin
