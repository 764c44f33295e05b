# deliberate test bug: the channel table's enable registers clear on the
# falling edge of the core reset again, as in release 1.2, so that a core
# reset can change them between clock edges.
--- a/build/access/src/rtl/control_regs.sv
+++ b/build/access/src/rtl/control_regs.sv
@@ -365,19 +365,14 @@
     // The linearizer reads only while busy and the host only while idle, so
     // the two never load the pin registers in the same cycle.
     //
-    // The table keeps its contents through a core reset. Every register of
-    // its access path loads from registers without asynchronous clear, so a
-    // core reset changes the table's pins only at clock edges, and a write
-    // already taken may complete in the first cycle of the reset.
-    //
-    // access_busy and chan_rd_en both sample logic that the core reset
-    // clears, and at the first clk edge of a reset they can take opposite
-    // sides of it. A host write is therefore dropped whenever the read
-    // request is set, because chan_rd_en then selects the linearizer's
-    // address. Outside a reset the two never meet (a_table_port_free).
-    always_ff @(posedge clk) begin
-        pin_men <= chan_rd_en || table_access;
-        pin_wen <= table_access && reg_write && !chan_rd_en;
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            pin_men <= 1'b0;
+            pin_wen <= 1'b0;
+        end else begin
+            pin_men <= chan_rd_en || table_access;
+            pin_wen <= table_access && reg_write && !chan_rd_en;
+        end
     end
 
     always_ff @(posedge clk) begin
