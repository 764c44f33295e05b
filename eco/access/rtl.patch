# ==============================================================================
# rtl.patch: host write gated by the read request, release 1.5
# ==============================================================================
#
# Applied after the patches of releases 1.1 to 1.4. A write to the channel
# table is performed only while the linearizer's read request is clear, so
# the register that selects the table's address also decides the write.
#
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -369,9 +369,15 @@
     // its access path loads from registers without asynchronous clear, so a
     // core reset changes the table's pins only at clock edges, and a write
     // already taken may complete in the first cycle of the reset.
+    //
+    // access_busy and chan_rd_en both sample logic that the core reset
+    // clears, and at the first clk edge of a reset they can take opposite
+    // sides of it. A host write is therefore dropped whenever the read
+    // request is set, because chan_rd_en then selects the linearizer's
+    // address. Outside a reset the two never meet (a_table_port_free).
     always_ff @(posedge clk) begin
         pin_men <= chan_rd_en || table_access;
-        pin_wen <= table_access && reg_write;
+        pin_wen <= table_access && reg_write && !chan_rd_en;
     end
 
     always_ff @(posedge clk) begin
