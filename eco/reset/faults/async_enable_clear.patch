# deliberate test bug: the channel table's enable registers clear on the
# falling edge of the core reset again, as in release 1.2, so that a core
# reset can change them between clock edges.
--- a/build/reset/src/rtl/control_regs.sv
+++ b/build/reset/src/rtl/control_regs.sv
@@ -357,14 +357,16 @@
 
     // The linearizer reads only while busy and the host only while idle, so
     // the two never load the pin registers in the same cycle.
-    //
-    // The table keeps its contents through a core reset, so its enables have
-    // no asynchronous clear and change only at clock edges. The reset clears
-    // both requests at once, and the enables fall at its first clock edge.
-    always_ff @(posedge clk) begin
-        pin_men <= chan_rd_en || table_access;
-        pin_wen <= table_access && reg_write;
-        pin_ren <= chan_rd_en || (table_access && !reg_write);
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            pin_men <= 1'b0;
+            pin_wen <= 1'b0;
+            pin_ren <= 1'b0;
+        end else begin
+            pin_men <= chan_rd_en || table_access;
+            pin_wen <= table_access && reg_write;
+            pin_ren <= chan_rd_en || (table_access && !reg_write);
+        end
     end
 
     always_ff @(posedge clk) begin
