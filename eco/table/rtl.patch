# ==============================================================================
# rtl.patch: channel-table access path without asynchronous clear, release 1.4
# ==============================================================================
#
# Applied after the patches of releases 1.1 to 1.3. The channel table keeps
# its contents through a core reset (interface specification, sections 4.2
# and 6.1). In 1.3 its pin registers loaded from the bridge's request, the
# busy state and the linearizer's read request, which the core reset clears
# at any point of the clk cycle, so registers of one write could take a
# reset near a clock edge on different sides. Every register that feeds the
# pin registers now changes only at clock edges: the bridge's state and
# request have no asynchronous clear, the access rules read busy from a
# register, and the linearizer's read request has no clear. A_REN is formed
# from the other two enables, and its register holds the busy state.
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -101,6 +101,7 @@
     logic        hit_read_only;
     logic        mapped;
     logic        status_busy;
+    logic        access_busy;
     logic        access_error;
     logic        accepted;
     logic        write_ctrl;
@@ -126,7 +127,6 @@
 
     logic        pin_men;
     logic        pin_wen;
-    logic        pin_ren;
     logic [8:0]  pin_addr;
     logic [31:0] pin_din;
     logic        pin_high;
@@ -155,15 +155,22 @@
 
     assign status_busy = enable_q || seq_busy || !fit_idle;
 
+    // The access rules see busy one cycle late, from a register without
+    // reset, because a core reset clears its sources at any point of the clk
+    // cycle and the table's access path must change only at clock edges.
+    always_ff @(posedge clk) begin
+        access_busy <= status_busy;
+    end
+
     always_comb begin
         access_error = 1'b0;
         if (!mapped) begin
             access_error = 1'b1;
-        end else if (in_channel && status_busy) begin
+        end else if (in_channel && access_busy) begin
             access_error = 1'b1;
         end else if (reg_write && hit_read_only) begin
             access_error = 1'b1;
-        end else if (reg_write && hit_config && status_busy) begin
+        end else if (reg_write && hit_config && access_busy) begin
             access_error = 1'b1;
         end else if (reg_write && hit_next && commit_q) begin
             access_error = 1'b1;
@@ -175,7 +182,7 @@
     assign write_commit = accepted && reg_write && in_block && (index == COMMIT);
     assign write_config = accepted && reg_write && (hit_config || hit_next);
     assign clear_counts = write_ctrl && reg_wdata[1];
-    assign table_access = accepted && in_channel;
+    assign table_access = reg_valid && in_channel && !access_busy;
     assign write_block  = write_config && in_block;
     assign write_filter = write_config && in_filter;
     assign write_harden = write_config && in_harden;
@@ -358,13 +365,13 @@
     // The linearizer reads only while busy and the host only while idle, so
     // the two never load the pin registers in the same cycle.
     //
-    // The table keeps its contents through a core reset, so its enables have
-    // no asynchronous clear and change only at clock edges. The reset clears
-    // both requests at once, and the enables fall at its first clock edge.
+    // The table keeps its contents through a core reset. Every register of
+    // its access path loads from registers without asynchronous clear, so a
+    // core reset changes the table's pins only at clock edges, and a write
+    // already taken may complete in the first cycle of the reset.
     always_ff @(posedge clk) begin
         pin_men <= chan_rd_en || table_access;
         pin_wen <= table_access && reg_write;
-        pin_ren <= chan_rd_en || (table_access && !reg_write);
     end
 
     always_ff @(posedge clk) begin
@@ -383,7 +390,7 @@
         .clk  (clk),
         .men  (pin_men),
         .wen  (pin_wen),
-        .ren  (pin_ren),
+        .ren  (pin_men && !pin_wen),
         .addr (pin_addr),
         .din  ({pin_din, pin_din}),
         .bm   ({{32{pin_high}}, {32{!pin_high}}}),
--- a/rtl/linearizer.sv
+++ b/rtl/linearizer.sv
@@ -65,7 +65,7 @@
     logic               accept;
 
     // valid bit of each stage, bit i high in the i-th cycle after acceptance
-    logic [17:1]        valid_pipe;
+    logic [17:2]        valid_pipe;
 
     // dark offset and gain
     logic [15:0]        sample_pipe [1:4];
@@ -216,13 +216,18 @@
     // Channel table read
     // --------------------------------------------------------------------------
 
+    // The read request has no asynchronous clear, so that a core reset
+    // reaches the channel table's pins only at clock edges. accept is low in
+    // reset, so the request falls at the first clk edge.
+    always_ff @(posedge clk) begin
+        chan_rd_en <= accept;
+    end
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            chan_rd_en <= 1'b0;
             valid_pipe <= '0;
         end else begin
-            chan_rd_en <= accept;
-            valid_pipe <= {valid_pipe[16:1], accept};
+            valid_pipe <= {valid_pipe[16:2], chan_rd_en};
         end
     end
 
@@ -420,7 +425,7 @@
         else $error("linearizer output samples in consecutive cycles");
 
     a_request_idle: assert property (@(posedge clk) disable iff (!rst_n)
-        start_q |-> !request_active && valid_pipe == '0)
+        start_q |-> !request_active && !chan_rd_en && valid_pipe == '0)
         else $error("request started while the previous one is still in the pipeline");
 
     a_request_count: assert property (@(posedge clk) disable iff (!rst_n)
--- a/rtl/reg_bridge.sv
+++ b/rtl/reg_bridge.sv
@@ -185,15 +185,39 @@
     // side has answered with ERROR, so it is left to fall before any is taken.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            core_state  <= RECOVER;
             acknowledge <= 1'b0;
             drained     <= 1'b0;
             core_up     <= 1'b0;
-            reg_valid   <= 1'b0;
         end else begin
-            core_up   <= 1'b1;
-            reg_valid <= take_request;
-            drained   <= (core_state == IDLE) && !fabric_running_sync;
+            core_up <= 1'b1;
+            drained <= (core_state == IDLE) && !fabric_running_sync;
+            case (core_state)
+                ACCESS: begin
+                    if (reg_done) begin
+                        acknowledge <= 1'b1;
+                    end
+                end
+                RESPOND: begin
+                    if (!request_sync) begin
+                        acknowledge <= 1'b0;
+                    end
+                end
+                default: ;
+            endcase
+        end
+    end
+
+    // The state and the request have no asynchronous clear, so that
+    // take_request, the request and the transfer registers change only at
+    // clock edges and a core reset cannot take a request in part. The state
+    // returns to RECOVER at the first clk edge of a core reset, and the
+    // request falls at the same edge.
+    /* verilator lint_off SYNCASYNCNET */
+    always_ff @(posedge clk) begin
+        reg_valid <= take_request;
+        if (!rst_n) begin
+            core_state <= RECOVER;
+        end else begin
             case (core_state)
                 RECOVER: begin
                     if (!request_sync) begin
@@ -207,14 +231,12 @@
                 end
                 ACCESS: begin
                     if (reg_done) begin
-                        acknowledge <= 1'b1;
-                        core_state  <= RESPOND;
+                        core_state <= RESPOND;
                     end
                 end
                 RESPOND: begin
                     if (!request_sync) begin
-                        acknowledge <= 1'b0;
-                        core_state  <= IDLE;
+                        core_state <= IDLE;
                     end
                 end
                 default: begin
@@ -223,6 +245,7 @@
             endcase
         end
     end
+    /* verilator lint_on SYNCASYNCNET */
 
     // transfer, sampled once the request is seen
     always_ff @(posedge clk) begin
