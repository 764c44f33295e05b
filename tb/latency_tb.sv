// ==============================================================================
// latency_tb.sv: pixel update latency probe around the bench
// ==============================================================================

module latency_tb;

    localparam int LANES  = 2;
    localparam int BANKS  = 4;
    localparam int PIXELS = 2048;

    fanbeam_tb bench ();

    // --------------------------------------------------------------------------
    // Probe points
    // --------------------------------------------------------------------------

    logic             clk;
    logic [LANES-1:0] lane_reset_n;
    logic [LANES-1:0] lane_view_start;
    logic [LANES-1:0] lane_issue;
    logic [BANKS-1:0] bank_write;
    logic [8:0]       bank_address [BANKS];

    assign clk = bench.clk;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign lane_reset_n[lane]    = bench.dut.g_lane[lane].u_lane.rst_n;
        assign lane_view_start[lane] = bench.dut.g_lane[lane].u_lane.view_start;
        assign lane_issue[lane]      = bench.dut.g_lane[lane].u_lane.slot_issue;
    end

    // Write port B of the bank macro, as the macro samples it
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        assign bank_write[bank]   = bench.dut.u_bank_crossbar.g_bank[bank].u_bank_port.u_bank.u_sram.B_MEN
                                  & bench.dut.u_bank_crossbar.g_bank[bank].u_bank_port.u_bank.u_sram.B_WEN;
        assign bank_address[bank] = bench.dut.u_bank_crossbar.g_bank[bank].u_bank_port.u_bank.u_sram.B_ADDR;
    end

    // --------------------------------------------------------------------------
    // Matching
    // --------------------------------------------------------------------------

    // Cycle numbers count rising clk edges, and both markers are sampled at
    // the edge that ends their cycle. Cycle 0 is therefore the issue cycle
    // and the figure is the edge at which the macro takes the write.
    longint cycle;
    int     slot_index [LANES];
    longint issue_cycle [BANKS][$];
    int     issue_word [BANKS][$];
    longint latency;
    longint updates;
    longint latency_min;
    longint latency_max;
    longint count_by_latency [64];
    longint issues;
    longint unmatched;
    longint resets;
    logic   in_reset;

    initial begin
        cycle       = 0;
        updates     = 0;
        issues      = 0;
        unmatched   = 0;
        resets      = 0;
        in_reset    = 1'b0;
        latency_min = 0;
        latency_max = 0;
        for (int index = 0; index < 64; index++) begin
            count_by_latency[index] = 0;
        end
        for (int lane = 0; lane < LANES; lane++) begin
            slot_index[lane] = 0;
        end
        if ($bits(bench.dut.upd_valid) != LANES) begin
            $display("LATENCY ERROR probe built for %0d lanes, design has %0d", LANES, $bits(bench.dut.upd_valid));
            $finish;
        end
    end

    always @(posedge clk) begin
        int pixel;
        int bank;

        cycle = cycle + 1;

        // A core reset empties the pipelines, so updates in flight are dropped.
        if (lane_reset_n != '1) begin
            if (!in_reset) begin
                resets = resets + 1;
            end
            in_reset = 1'b1;
            for (int lane = 0; lane < LANES; lane++) begin
                slot_index[lane] = 0;
            end
            for (int index = 0; index < BANKS; index++) begin
                issue_cycle[index].delete();
                issue_word[index].delete();
            end
        end else begin
            in_reset = 1'b0;

            // Issues. A slot in the view_start cycle still ends the old view.
            for (int lane = 0; lane < LANES; lane++) begin
                if (lane_issue[lane]) begin
                    pixel = lane + LANES * slot_index[lane];
                    if (pixel < PIXELS) begin
                        bank = pixel % BANKS;
                        issue_cycle[bank].push_back(cycle);
                        issue_word[bank].push_back(pixel / BANKS);
                        issues = issues + 1;
                    end
                    slot_index[lane] = slot_index[lane] + 1;
                end
                if (lane_view_start[lane]) begin
                    slot_index[lane] = 0;
                end
            end

            // Writes, matched in order within each bank
            for (int index = 0; index < BANKS; index++) begin
                if (bank_write[index]) begin
                    if (issue_cycle[index].size() == 0 || issue_word[index][0] != int'(bank_address[index])) begin
                        unmatched = unmatched + 1;
                        if (unmatched <= 10) begin
                            $display("LATENCY UNMATCHED cycle %0d bank %0d word %0d expected %s", cycle, index,
                                     bank_address[index], issue_cycle[index].size() == 0 ? "none"
                                     : $sformatf("word %0d of cycle %0d", issue_word[index][0], issue_cycle[index][0]));
                        end
                    end else begin
                        latency = cycle - issue_cycle[index].pop_front();
                        void'(issue_word[index].pop_front());
                        if (updates == 0 || latency < latency_min) begin
                            latency_min = latency;
                        end
                        if (updates == 0 || latency > latency_max) begin
                            latency_max = latency;
                        end
                        updates = updates + 1;
                        count_by_latency[latency < 63 ? latency : 63]++;
                    end
                end
            end
        end
    end

    // --------------------------------------------------------------------------
    // Summary
    // --------------------------------------------------------------------------

    final begin
        longint pending;

        pending = 0;
        for (int index = 0; index < BANKS; index++) begin
            pending = pending + issue_cycle[index].size();
        end
        $display("LATENCY cycles %0d issues %0d updates %0d min %0d max %0d unmatched %0d pending %0d resets %0d",
                 cycle, issues, updates, latency_min, latency_max, unmatched, pending, resets);
        for (int index = 0; index < 64; index++) begin
            if (count_by_latency[index] != 0) begin
                $display("LATENCY histogram %0d %0d", index, count_by_latency[index]);
            end
        end
    end

endmodule
