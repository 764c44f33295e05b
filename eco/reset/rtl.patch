# ==============================================================================
# rtl.patch: channel-table enables without asynchronous clear, release 1.3
# ==============================================================================
#
# Applied after the patches of releases 1.1 and 1.2. The channel table keeps
# its contents through a core reset (interface specification, sections 4.2
# and 6.1), and its macro samples A_MEN, A_WEN and A_REN at the rising edge of
# A_CLK with a setup and hold window of about 0.8 ns at the slow corner. In
# 1.2 the pin registers cleared on the falling edge of rst_n, at any point of
# the clk cycle, so a core reset could cut an access inside that window. The
# pin registers now have no reset and load 0 at the first clk edge of a core
# reset, because both requests that load them are cleared by it. The window
# and bank macros keep their enables as they were, since their contents are
# undefined after a core reset. Every port behaves as in 1.2, cycle for cycle.
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -357,16 +357,14 @@
 
     // The linearizer reads only while busy and the host only while idle, so
     // the two never load the pin registers in the same cycle.
-    always_ff @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
-            pin_men <= 1'b0;
-            pin_wen <= 1'b0;
-            pin_ren <= 1'b0;
-        end else begin
-            pin_men <= chan_rd_en || table_access;
-            pin_wen <= table_access && reg_write;
-            pin_ren <= chan_rd_en || (table_access && !reg_write);
-        end
+    //
+    // The table keeps its contents through a core reset, so its enables have
+    // no asynchronous clear and change only at clock edges. The reset clears
+    // both requests at once, and the enables fall at its first clock edge.
+    always_ff @(posedge clk) begin
+        pin_men <= chan_rd_en || table_access;
+        pin_wen <= table_access && reg_write;
+        pin_ren <= chan_rd_en || (table_access && !reg_write);
     end
 
     always_ff @(posedge clk) begin
