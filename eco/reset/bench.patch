# ==============================================================================
# bench.patch: core resets in channel-table accesses, release 1.3
# ==============================================================================
#
# Applied after release 1.1's bench patch and the RTL patches. The channel
# table keeps its contents through a core reset (interface specification,
# sections 4.2 and 6.1), and rst_n may assert at any point of the clk cycle.
# The core reset run now pulses rst_n for its minimum low time from a random
# picosecond of a clk cycle: in each of twelve runs, in the cycle in which the
# linearizer reads the table for an accepted sample, and in sixteen host
# writes to the table, twelve of them in the cycle in which the write reaches
# the macro's pins. Every word of the table is then read back over AHB. A word
# whose write was answered ERROR may hold its old or its new value, and every
# other word must hold the value written. An enable that a reset moves between
# clock edges does not show at the ports, so the channel table's model fails
# the run on it.
#
--- a/tb/fanbeam_tb.sv
+++ b/tb/fanbeam_tb.sv
@@ -1269,6 +1269,31 @@
     join_none
   endtask
 
+  // Pulses rst_n for its minimum low time from a random picosecond inside a clk cycle. The cycle is the one
+  // after the clk_edges-th clk edge that follows the hclk_edges-th hclk edge from now. The falling clk edge is
+  // skipped as well as the rising ones, since a reset on it would race the bench's checks of the port levels.
+  task automatic core_reset_in_cycle(input int hclk_edges, input int clk_edges);
+    int  period_ps;
+    int  fall_ps;
+    int  offset_ps;
+    real offset;
+
+    period_ps = int'(clk_period * 1000.0);
+    fall_ps   = period_ps - int'($floor(clk_period * 500.0));
+    offset_ps = random_range(1, period_ps - 2);
+    if (offset_ps >= fall_ps)
+      offset_ps++;
+    offset = real'(offset_ps) / 1000.0;
+    fork
+      begin
+        repeat (hclk_edges) @(posedge hclk);
+        repeat (clk_edges) @(posedge clk);
+        #(offset) rst_n = 1'b0;
+        #(CORE_RESET_NS) rst_n = 1'b1;
+      end
+    join_none
+  endtask
+
   int fabric_reset_at = -1;
   int fabric_reset_left = 0;
 
@@ -1888,6 +1913,13 @@
     end
     ahb_context = "";
 
+    // resets in table reads and table writes, the table kept
+    channel_from_case();
+    reset_in_table_reads(12);
+    reset_in_table_writes(16);
+    check_channel_table("after resets in table accesses");
+    restore_channel_table();
+
     // reset release with and without the synchronizer
     check_reset_release(1'b0);
     check_reset_release(1'b1);
@@ -1929,6 +1961,170 @@
     test_mode = 1'b0;
   endtask
 
+  // channel table as the bench expects it
+  localparam int CHANNEL_WORDS = 1024;
+
+  logic [31:0] channel_case   [CHANNEL_WORDS];
+  logic [31:0] channel_word   [CHANNEL_WORDS];
+  logic [31:0] channel_other  [CHANNEL_WORDS];
+  bit          channel_known  [CHANNEL_WORDS];
+  bit          channel_either [CHANNEL_WORDS];
+
+  function automatic void channel_from_case();
+    logic [15:0] addr;
+    int          word;
+
+    foreach (channel_known[w]) begin
+      channel_known[w]  = 1'b0;
+      channel_either[w] = 1'b0;
+    end
+    for (int i = 0; i < case_reg_writes; i++) begin
+      addr = case_regs[2 * i][15:0];
+      if (reg_kind(addr) == KIND_CHANNEL) begin
+        word = int'(addr - REG_CHANNEL) / 4;
+        channel_case[word]  = case_regs[2 * i + 1];
+        channel_word[word]  = case_regs[2 * i + 1];
+        channel_known[word] = 1'b1;
+      end
+    end
+  endfunction
+
+  // The linearizer registers the table read of a sample at the edge that accepts it, and the pin registers
+  // take the read one edge later. A reset in the cycle after that edge meets A_MEN and A_REN high.
+  task automatic reset_in_table_reads(input int count);
+    int resets;
+    int depth;
+    int landed;
+
+    landed = 0;
+    for (int n = 0; n < count; n++) begin
+      program_registers(1'b0);
+      plan_tiles[0] = random_range(0, case_tile_count - 1);
+      start_run(1);
+      depth = random_range(1, 24);
+      wait (answer_active && !answer_stale && answer_taken == depth);
+      resets = core_reset_count;
+      core_reset_in_cycle(0, 1);
+      wait (core_reset_count > resets);
+      if (answer_active)
+        landed++;
+      wait (rst_n);
+      wait_core_ready();
+    end
+    note($sformatf("table reads: %0d of %0d core resets in the table read of an accepted sample", landed, count));
+    if (landed != count)
+      fail("table reads: a core reset missed the answer it was aimed at");
+  endtask
+
+  // Called at an hclk edge, ahb_run ends the address phase at the second edge after it and the first data
+  // cycle at the third. The write reaches the pin registers at the fourth clk edge after that, through the
+  // two synchronizer stages and the register port, so most resets fall in the cycle where A_MEN and A_WEN
+  // are high, and one in four a cycle earlier or later.
+  task automatic reset_in_table_writes(input int count);
+    int          word;
+    int          stride;
+    int          edges;
+    int          resets;
+    int          in_flight;
+    int          aimed;
+    int          refused;
+    logic [31:0] value;
+
+    in_flight = 0;
+    aimed = 0;
+    refused = 0;
+    stride = CHANNEL_WORDS / count;
+    for (int n = 0; n < count; n++) begin
+      word = n * stride + random_range(0, stride - 1);
+      value = channel_word[word] ^ (random32() | 32'h1);
+      edges = (n % 8 == 0) ? 3 : (n % 8 == 4) ? 5 : 4;
+      resets = core_reset_count;
+      @(posedge hclk);
+      core_reset_in_cycle(3, edges);
+      ahb_context = $sformatf("table write %0d, reset in the cycle after clk edge %0d:", n, edges);
+      xfer_clear();
+      xfer_add(1'b1, 16'(REG_CHANNEL + 4 * word), value, RESP_ANY);
+      ahb_run();
+      wait (core_reset_count > resets);
+      if (rst_fall_time > xf_start[0] && rst_fall_time < xf_end[0]) begin
+        in_flight++;
+        if (edges == 4)
+          aimed++;
+      end
+      if (xf_resp[0] == RESP_OKAY) begin
+        channel_word[word] = value;
+      end else begin
+        refused++;
+        channel_either[word] = 1'b1;
+        channel_other[word]  = value;
+      end
+      wait (rst_n);
+      wait_core_ready();
+    end
+    ahb_context = "";
+    note($sformatf("table writes: %0d of %0d core resets while the write was in flight, %0d in its pin cycle, %0d answered ERROR",
+                   in_flight, count, aimed, refused));
+    if (in_flight != count)
+      fail("table writes: a core reset fell outside the write it was aimed at");
+  endtask
+
+  // Every word reads back as written. A word whose write was answered ERROR may hold either value.
+  task automatic check_channel_table(input string when);
+    int word_of [CHANNEL_WORDS];
+    int count;
+    int taken;
+    int lost;
+    int word;
+
+    ahb_context = {"channel table ", when, ":"};
+    xfer_clear();
+    count = 0;
+    for (int w = 0; w < CHANNEL_WORDS; w++)
+      if (channel_known[w]) begin
+        word_of[count++] = w;
+        if (channel_either[w])
+          xfer_add(1'b0, 16'(REG_CHANNEL + 4 * w), 32'h0, RESP_OKAY);
+        else
+          xfer_add(1'b0, 16'(REG_CHANNEL + 4 * w), 32'h0, RESP_OKAY, channel_word[w], 32'hFFFF_FFFF);
+      end
+    ahb_run();
+
+    taken = 0;
+    lost = 0;
+    for (int i = 0; i < count; i++) begin
+      word = word_of[i];
+      if (channel_either[word] && xf_resp[i] == RESP_OKAY) begin
+        if (xf_rdata[i] == channel_other[word]) begin
+          channel_word[word] = channel_other[word];
+          taken++;
+        end else if (xf_rdata[i] == channel_word[word]) begin
+          lost++;
+        end else begin
+          fail($sformatf("%s word %0d reads 0x%08h, written 0x%08h over 0x%08h", ahb_context, word, xf_rdata[i],
+                         channel_other[word], channel_word[word]));
+        end
+        channel_either[word] = 1'b0;
+      end
+    end
+    note($sformatf("%s %0d words read back, of the writes answered ERROR %0d took effect and %0d did not",
+                   ahb_context, count, taken, lost));
+    ahb_context = "";
+  endtask
+
+  // the case's words again, for the runs that follow
+  task automatic restore_channel_table();
+    ahb_context = "channel table restored:";
+    xfer_clear();
+    for (int w = 0; w < CHANNEL_WORDS; w++)
+      if (channel_known[w] && channel_word[w] != channel_case[w]) begin
+        xfer_add(1'b1, 16'(REG_CHANNEL + 4 * w), channel_case[w]);
+        xfer_add(1'b0, 16'(REG_CHANNEL + 4 * w), 32'h0, RESP_OKAY, channel_case[w], 32'hFFFF_FFFF);
+        channel_word[w] = channel_case[w];
+      end
+    ahb_run();
+    ahb_context = "";
+  endtask
+
   // ============================================================================
   // Run 7: fabric reset alone
   // ============================================================================
