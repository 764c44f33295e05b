// ==============================================================================
// split_reset_tb.sv: channel table through resets that cut host writes
// ==============================================================================

`timescale 1ns/1ps

module split_reset_tb;

    // --------------------------------------------------------------------------
    // Register map
    // --------------------------------------------------------------------------

    localparam logic [15:0] REG_ID            = 16'h0000;
    localparam logic [15:0] REG_CTRL          = 16'h0004;
    localparam logic [15:0] REG_STATUS        = 16'h0008;
    localparam logic [15:0] REG_COMMIT        = 16'h000C;
    localparam logic [15:0] REG_NEXT_ORIGIN_X = 16'h0040;
    localparam logic [15:0] REG_CHANNEL       = 16'h1000;
    localparam logic [31:0] ID_VALUE          = 32'h4642_0100;

    localparam logic [1:0]  TRANS_IDLE        = 2'b00;
    localparam logic [1:0]  TRANS_NONSEQ      = 2'b10;

    // --------------------------------------------------------------------------
    // Timing and sweep
    // --------------------------------------------------------------------------

    localparam real CLK_PERIOD     = 8.333;
    localparam real CLK_HIGH       = 4.167;
    localparam real HCLK_OFFSET    = 3.001;
    localparam real DRIVE_DELAY    = 1.0;
    localparam real CORE_RESET_NS  = 70.0;     // longest of 70 ns, 8 clk and 5 hclk
    localparam real LOOK_DELAY     = 0.1;
    localparam real WATCHDOG_NS    = 30_000_000.0;

    localparam int  AHB_WAIT_LIMIT = 400;
    localparam int  READY_READS    = 40;
    localparam int  ANSWER_LATENCY = 24;
    localparam int  STREAM_MARGIN  = 24;
    localparam int  LAUNCH_SPREAD  = 96;
    localparam int  STREAM_LIMIT   = 200_000;
    localparam int  ARRIVAL_LIMIT  = 200;
    localparam int  ATTEMPT_LIMIT  = 64;
    localparam int  FAIL_LIMIT     = 60;

    localparam int  HALVES         = 1024;
    localparam int  OFFSETS        = 4;
    localparam int  PHASES         = 5;
    localparam int  ROUNDS         = 2;
    localparam int  SWEEP          = ROUNDS * OFFSETS * PHASES;
    localparam int  RESETS         = SWEEP + PHASES;

    // Offsets count clk edges from the take edge, the third clk edge after
    // the request leaves the fabric side. Offset 0 puts the fall in the cycle
    // that ends at the take edge, so the take edge is the reset's first edge.
    // The sweep has a sample accepted at the take edge. The resets after it
    // fall in the same cycle with no sample there, where the write lands.
    int  cycle_offset [OFFSETS] = '{-1, 0, 1, 2};
    real phase_ns     [PHASES]  = '{0.400, 2.100, 3.800, 5.600, 7.700};

    // --------------------------------------------------------------------------
    // Ports of the design
    // --------------------------------------------------------------------------

    logic        clk           = 1'b0;
    logic        hclk          = 1'b0;
    logic        rst_n         = 1'b1;
    logic        hresetn       = 1'b1;
    logic        test_mode     = 1'b0;
    logic        scan_en       = 1'b0;
    logic [7:0]  scan_in       = 8'h00;
    logic [7:0]  scan_out;

    logic        proj_valid    = 1'b0;
    logic        proj_ready;
    logic [15:0] proj_sample   = 16'h0000;
    logic [8:0]  proj_channel  = 9'h000;
    logic [9:0]  proj_view     = 10'h000;

    logic        win_valid;
    logic        win_ready     = 1'b1;
    logic [9:0]  win_view;
    logic [8:0]  win_first;
    logic [7:0]  win_count;

    logic        res_valid;
    logic        res_ready     = 1'b1;
    logic [63:0] res_data;

    logic        ahb_hsel      = 1'b0;
    logic [15:0] ahb_haddr     = 16'h0000;
    logic [1:0]  ahb_htrans    = TRANS_IDLE;
    logic        ahb_hwrite    = 1'b0;
    logic [2:0]  ahb_hsize     = 3'd2;
    logic [2:0]  ahb_hburst    = 3'd0;
    logic [3:0]  ahb_hprot     = 4'b0011;
    logic [31:0] ahb_hwdata    = 32'h0;
    logic        ahb_hready;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic [31:0] ahb_hrdata;

    // single slave on the bus
    assign ahb_hready = ahb_hreadyout;

    fanbeam dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .proj_valid    (proj_valid),
        .proj_ready    (proj_ready),
        .proj_sample   (proj_sample),
        .proj_channel  (proj_channel),
        .proj_view     (proj_view),
        .win_valid     (win_valid),
        .win_ready     (win_ready),
        .win_view      (win_view),
        .win_first     (win_first),
        .win_count     (win_count),
        .res_valid     (res_valid),
        .res_ready     (res_ready),
        .res_data      (res_data),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hburst    (ahb_hburst),
        .ahb_hprot     (ahb_hprot),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata)
    );

    // --------------------------------------------------------------------------
    // Clocks
    // --------------------------------------------------------------------------

    initial begin
        forever begin
            #(CLK_PERIOD - CLK_HIGH) clk = 1'b1;
            #(CLK_HIGH) clk = 1'b0;
        end
    end

    initial begin
        #(HCLK_OFFSET);
        forever begin
            #6.666 hclk = 1'b1;
            #6.667 hclk = 1'b0;
        end
    end

    // --------------------------------------------------------------------------
    // Verdict
    // --------------------------------------------------------------------------

    int fail_count  = 0;
    int targeted    = 0;
    int resets_done = 0;
    int reset_index = -1;

    function automatic void note(input string message);
        $display("[%0.3f ns] %s", $realtime, message);
    endfunction

    function automatic void conclude();
        $display("SPLIT TARGETED %0d", targeted);
        if (targeted == 0) begin
            $display("SPLIT FAIL no reset hit the targeted case");
        end else if (fail_count > 0) begin
            $display("SPLIT FAIL %0d failures over %0d resets, %0d of them targeted", fail_count, resets_done, targeted);
        end else begin
            $display("SPLIT PASS");
        end
        $finish;
    endfunction

    function automatic void abort(input string message);
        $display("SPLIT TARGETED %0d", targeted);
        $display("SPLIT FAIL %s", message);
        $finish;
    endfunction

    function automatic void fail(input string message);
        fail_count++;
        $display("SPLIT FAIL %s", message);
        if (fail_count >= FAIL_LIMIT) begin
            abort($sformatf("%0d failures, run stopped", fail_count));
        end
    endfunction

    initial begin
        #(WATCHDOG_NS);
        abort($sformatf("watchdog at %0.0f ns, reset %0d of %0d", $realtime, reset_index, RESETS));
    end

    // --------------------------------------------------------------------------
    // Random numbers
    // --------------------------------------------------------------------------

    logic [31:0] random_state = 32'h5EED_0A17;

    function automatic logic [31:0] random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // --------------------------------------------------------------------------
    // Case data
    // --------------------------------------------------------------------------

    localparam string CASE_FOLDER = "tests/cases/workload/";
    localparam int    META_WORDS  = 16;
    localparam int    REG_LINES   = 8192;
    localparam int    TILE_WORDS  = 6 * 512;

    logic [31:0] case_meta  [META_WORDS];
    logic [31:0] case_regs  [REG_LINES];
    logic [31:0] case_tiles [TILE_WORDS];
    int          case_reg_writes;

    task automatic load_case();
        int handle;

        foreach (case_meta[i]) begin
            case_meta[i] = 32'h0;
        end
        foreach (case_regs[i]) begin
            case_regs[i] = 32'h0;
        end
        foreach (case_tiles[i]) begin
            case_tiles[i] = 32'h0;
        end
        handle = $fopen({CASE_FOLDER, "meta.hex"}, "r");
        if (handle == 0) begin
            abort({"case files missing: ", CASE_FOLDER, "meta.hex"});
        end
        $fclose(handle);
        $readmemh({CASE_FOLDER, "meta.hex"}, case_meta);
        $readmemh({CASE_FOLDER, "regs.hex"}, case_regs);
        $readmemh({CASE_FOLDER, "tiles.hex"}, case_tiles);
        case_reg_writes = int'(case_meta[2]);
        if (case_reg_writes <= 0 || 2 * case_reg_writes > REG_LINES || case_meta[0] == 32'h0) begin
            abort($sformatf("case %s unreadable: %0d register writes, %0d tiles", CASE_FOLDER, case_reg_writes, case_meta[0]));
        end
    endtask

    // --------------------------------------------------------------------------
    // AHB-Lite master
    // --------------------------------------------------------------------------

    // One transfer at a time. The bus is sampled at the hclk edge and driven
    // DRIVE_DELAY later, as a flip-flop would drive it.
    task automatic ahb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                                output bit error, output logic [31:0] rdata);
        int waits;

        @(posedge hclk);
        #(DRIVE_DELAY);
        ahb_hsel   = 1'b1;
        ahb_haddr  = addr;
        ahb_htrans = TRANS_NONSEQ;
        ahb_hwrite = write;
        ahb_hsize  = 3'd2;

        // address phase
        waits = 0;
        forever begin
            @(posedge hclk);
            if (ahb_hreadyout) begin
                break;
            end
            waits++;
            if (waits > AHB_WAIT_LIMIT) begin
                abort($sformatf("AHB slave stuck before the address phase of 0x%04h", addr));
            end
        end
        #(DRIVE_DELAY);
        ahb_hsel   = 1'b0;
        ahb_htrans = TRANS_IDLE;
        ahb_hwdata = write ? wdata : 32'h0;

        // data phase
        waits = 0;
        forever begin
            @(posedge hclk);
            if (ahb_hreadyout) begin
                break;
            end
            waits++;
            if (waits > AHB_WAIT_LIMIT) begin
                abort($sformatf("AHB slave gave no response to a transfer to 0x%04h, write %b", addr, write));
            end
        end
        error = ahb_hresp;
        rdata = ahb_hrdata;
    endtask

    task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
        bit          error;
        logic [31:0] rdata;

        ahb_transfer(1'b1, addr, data, error, rdata);
        if (error) begin
            fail($sformatf("reset %0d: write 0x%08h to 0x%04h answered ERROR", reset_index, data, addr));
        end
    endtask

    task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
        bit error;

        ahb_transfer(1'b0, addr, 32'h0, error, data);
        if (error) begin
            fail($sformatf("reset %0d: read of 0x%04h answered ERROR", reset_index, addr));
        end
    endtask

    // --------------------------------------------------------------------------
    // Acquisition model
    // --------------------------------------------------------------------------

    localparam int QUEUE = 8;

    longint clk_cycle = 0;
    int     queue_view  [QUEUE];
    int     queue_first [QUEUE];
    int     queue_count [QUEUE];
    longint queue_due   [QUEUE];
    int     queue_head  = 0;
    int     queue_tail  = 0;
    bit     answer_active = 1'b0;
    int     answer_view;
    int     answer_first;
    int     answer_count;
    int     answer_next;
    int     answer_left = 0;
    real    taken_time = -1.0;

    // Requests are answered after a fixed latency, with the samples back to
    // back, so that the block takes one every two cycles. The answer is
    // dropped at the first clk edge of a core reset.
    always @(posedge clk) begin
        clk_cycle++;
        if (!rst_n) begin
            queue_head    = queue_tail;
            answer_active = 1'b0;
            answer_left   = 0;
            proj_valid   <= 1'b0;
        end else begin
            // window requests
            if (win_valid && win_ready) begin
                if (queue_tail - queue_head >= QUEUE) begin
                    abort("more window requests outstanding than the model holds");
                end
                queue_view[queue_tail % QUEUE]  = int'(win_view);
                queue_first[queue_tail % QUEUE] = int'(win_first);
                queue_count[queue_tail % QUEUE] = int'(win_count);
                queue_due[queue_tail % QUEUE]   = clk_cycle + ANSWER_LATENCY;
                queue_tail++;
            end

            // sample taken at this edge
            if (proj_valid && proj_ready && answer_active) begin
                taken_time = $realtime;
                answer_next++;
                answer_left--;
                if (answer_left == 0) begin
                    answer_active = 1'b0;
                end
            end

            // next answer
            if (!answer_active && queue_head != queue_tail && clk_cycle >= queue_due[queue_head % QUEUE]) begin
                answer_active = 1'b1;
                answer_view   = queue_view[queue_head % QUEUE];
                answer_first  = queue_first[queue_head % QUEUE];
                answer_count  = queue_count[queue_head % QUEUE];
                answer_next   = answer_first;
                answer_left   = answer_count;
                queue_head++;
            end

            // next sample
            if (answer_active) begin
                proj_valid   <= 1'b1;
                proj_view    <= 10'(answer_view);
                proj_channel <= 9'(answer_next);
                proj_sample  <= 16'(16'h0400 + 16'(answer_next * 37));
            end else begin
                proj_valid <= 1'b0;
            end
        end
    end

    // --------------------------------------------------------------------------
    // Targeted case
    // --------------------------------------------------------------------------

    // Counted half a cycle after the reset's first clk edge. The bridge's
    // transfer registers and the linearizer's read request have no reset, so
    // they still show what that edge loaded.
    bit counting      = 1'b0;
    bit rst_n_at_edge = 1'b1;
    bit first_edge    = 1'b0;

    always @(posedge clk) begin
        first_edge    = rst_n_at_edge && !rst_n;
        rst_n_at_edge = rst_n;
    end

    always @(negedge clk) begin
        if (first_edge && counting) begin
            if (dut.u_reg_bridge.reg_valid && dut.u_reg_bridge.reg_write && dut.u_reg_bridge.reg_addr[15:12] == 4'd1
                && dut.u_linearizer.chan_rd_en) begin
                targeted++;
                note($sformatf("reset %0d: the core took the write to CHANNEL 0x%04h at the reset's first clk edge, the linearizer reading channel %0d",
                               reset_index, {dut.u_reg_bridge.reg_addr, 2'b00}, dut.u_linearizer.chan_rd_addr));
            end
        end
        first_edge = 1'b0;
    end

    // --------------------------------------------------------------------------
    // Resets
    // --------------------------------------------------------------------------

    // Polls ID until the core answers
    task automatic wait_core_ready();
        bit          error;
        logic [31:0] data;

        for (int read = 0; read < READY_READS; read++) begin
            ahb_transfer(1'b0, REG_ID, 32'h0, error, data);
            if (!error) begin
                if (data != ID_VALUE) begin
                    fail($sformatf("reset %0d: ID reads 0x%08h", reset_index, data));
                end
                return;
            end
        end
        abort($sformatf("reset %0d: ID still answers ERROR after %0d reads", reset_index, READY_READS));
    endtask

    // Both resets start high so that the first assertion is a real edge
    task automatic power_on_reset();
        #60.0;
        rst_n   = 1'b0;
        hresetn = 1'b0;
        #150.0;
        @(posedge hclk);
        #(DRIVE_DELAY) hresetn = 1'b1;
        #3.3;
        rst_n = 1'b1;
        wait_core_ready();
    endtask

    // --------------------------------------------------------------------------
    // Channel table
    // --------------------------------------------------------------------------

    logic [31:0] expected [HALVES];
    int          landed  = 0;
    int          dropped = 0;

    function automatic string half_name(input int half);
        string position;

        if (half % 2 == 1) begin
            position = "high";
        end else begin
            position = "low";
        end
        return $sformatf("CHANNEL 0x%04h (channel %0d %s word)", 16'(REG_CHANNEL + 4 * half), half / 2, position);
    endfunction

    task automatic fill_table();
        for (int half = 0; half < HALVES; half++) begin
            expected[half] = random32();
            reg_write(16'(REG_CHANNEL + 4 * half), expected[half]);
        end
    endtask

    // Every half reads back as expected. The half of the cut write may hold
    // its old value or the written one.
    task automatic check_table(input string when, input int cut_half, input logic [31:0] cut_value);
        bit          error;
        logic [31:0] data;
        logic [15:0] addr;

        for (int half = 0; half < HALVES; half++) begin
            addr = 16'(REG_CHANNEL + 4 * half);
            ahb_transfer(1'b0, addr, 32'h0, error, data);
            if (error) begin
                fail($sformatf("%s: read of %s answered ERROR", when, half_name(half)));
            end else if (half == cut_half && data == cut_value) begin
                expected[half] = data;
                landed++;
            end else if (data != expected[half]) begin
                if (half == cut_half) begin
                    fail($sformatf("%s: %s expected 0x%08h or 0x%08h found 0x%08h", when, half_name(half),
                                   expected[half], cut_value, data));
                end else begin
                    fail($sformatf("%s: %s expected 0x%08h found 0x%08h, the cut write was 0x%08h to %s", when,
                                   half_name(half), expected[half], data, cut_value, half_name(cut_half)));
                end
                expected[half] = data;
            end else if (half == cut_half) begin
                dropped++;
            end
        end
    endtask

    // --------------------------------------------------------------------------
    // Run
    // --------------------------------------------------------------------------

    task automatic start_run();
        logic [15:0] addr;
        logic [31:0] status;

        for (int i = 0; i < case_reg_writes; i++) begin
            addr = case_regs[2 * i][15:0];
            if (addr < REG_CHANNEL) begin
                reg_write(addr, case_regs[2 * i + 1]);
            end
        end
        for (int i = 0; i < 6; i++) begin
            reg_write(16'(REG_NEXT_ORIGIN_X + 4 * i), case_tiles[i]);
        end
        reg_write(REG_COMMIT, 32'h1);
        reg_write(REG_CTRL, 32'h1);
        reg_read(REG_STATUS, status);
        if (!status[0]) begin
            fail($sformatf("reset %0d: STATUS 0x%08h after ENABLE, BUSY expected", reset_index, status));
        end
    endtask

    // A random wait into the answer varies the channel that the linearizer
    // reads when the reset falls.
    task automatic wait_stream();
        int delay;

        delay = int'(random32() % LAUNCH_SPREAD);
        for (int cycle = 0; cycle < STREAM_LIMIT; cycle++) begin
            if (answer_active && answer_left >= STREAM_MARGIN) begin
                if (delay == 0) begin
                    return;
                end
                delay--;
            end
            @(posedge clk);
            #(LOOK_DELAY);
        end
        abort($sformatf("reset %0d: no window answer under way after %0d cycles", reset_index, STREAM_LIMIT));
    endtask

    // --------------------------------------------------------------------------
    // Write cut by a reset
    // --------------------------------------------------------------------------

    bit          write_done;
    bit          write_error;
    logic [31:0] write_rdata;
    int          attempts_total = 0;

    // Returns at the clk edge at which the request's first synchronizer
    // stage takes it, LOOK_DELAY after the edge.
    task automatic wait_arrival(output bit arrived, output real edge_time);
        bit previous;

        arrived   = 1'b0;
        edge_time = -1.0;
        previous  = dut.u_reg_bridge.u_request_sync.meta;
        for (int cycle = 0; cycle < ARRIVAL_LIMIT && !write_done; cycle++) begin
            @(posedge clk);
            edge_time = $realtime;
            #(LOOK_DELAY);
            if (dut.u_reg_bridge.u_request_sync.meta && !previous) begin
                arrived = 1'b1;
                return;
            end
            previous = dut.u_reg_bridge.u_request_sync.meta;
        end
    endtask

    // The take edge is the second clk edge after the arrival edge, and the
    // linearizer accepts a sample at every other edge while the answer runs.
    // A sample is therefore accepted at the take edge exactly when one was
    // accepted at the arrival edge. A write on the wrong side of this is
    // left to complete with ERROR, as the block refuses it while busy, and
    // the host sends another.
    task automatic cut_write(input int offset, input real phase, input bit with_sample, output int cut_half,
                             output logic [31:0] cut_value);
        int  half;
        int  word;
        int  attempt;
        bit  arrived;
        bit  aligned;
        real edge_time;

        aligned = 1'b0;
        for (attempt = 0; attempt < ATTEMPT_LIMIT && !aligned; attempt++) begin
            wait_stream();

            // a half outside the window being read
            do begin
                half = int'(random32() % HALVES);
                word = half / 2;
            end while (word >= answer_first && word < answer_first + answer_count);
            cut_half  = half;
            cut_value = expected[half] ^ (random32() | 32'h1);

            write_done = 1'b0;
            fork
                begin
                    ahb_transfer(1'b1, 16'(REG_CHANNEL + 4 * half), cut_value, write_error, write_rdata);
                    write_done = 1'b1;
                end
            join_none
            attempts_total++;

            wait_arrival(arrived, edge_time);
            if (!arrived) begin
                abort($sformatf("reset %0d: write to %s never reached the core", reset_index, half_name(half)));
            end
            aligned = (taken_time == edge_time) == with_sample && answer_active && answer_left >= 2;
            if (!aligned) begin
                wait (write_done);
                if (!write_error) begin
                    fail($sformatf("reset %0d: write to %s while BUSY answered OKAY", reset_index, half_name(half)));
                end
            end
        end
        if (!aligned) begin
            abort($sformatf("reset %0d: none of %0d writes arrived as placed, sample at the arrival edge %b", reset_index,
                            ATTEMPT_LIMIT, with_sample));
        end

        // reset placement
        if (offset < 0) begin
            #(phase - LOOK_DELAY);
        end else begin
            repeat (offset + 1) @(posedge clk);
            #(phase);
        end
        rst_n = 1'b0;
        note($sformatf("reset %0d: rst_n falls %0.3f ns into the cycle ending %0d edges after the take edge, sample at the take edge %b, write 0x%08h to %s, window %0d to %0d",
                       reset_index, phase, offset, with_sample, cut_value, half_name(half), answer_first,
                       answer_first + answer_count - 1));
        #(CORE_RESET_NS);
        rst_n = 1'b1;
        wait (write_done);
        if (!write_error) begin
            fail($sformatf("reset %0d: write to %s cut by the reset answered OKAY", reset_index, half_name(half)));
        end
    endtask

    // --------------------------------------------------------------------------
    // Sequence
    // --------------------------------------------------------------------------

    initial begin
        int          cut_half;
        logic [31:0] cut_value;
        int          offset;
        int          aimed;
        bit          with_sample;

        load_case();
        power_on_reset();
        counting = 1'b1;

        fill_table();
        check_table("after the fill", -1, 32'h0);
        note("channel table filled and read back");

        aimed = 0;
        for (int n = 0; n < RESETS; n++) begin
            reset_index = n;
            with_sample = n < SWEEP;
            offset = with_sample ? cycle_offset[n % OFFSETS] : 0;
            if (offset == 0 && with_sample) begin
                aimed++;
            end
            start_run();
            cut_write(offset, with_sample ? phase_ns[(n / OFFSETS) % PHASES] : phase_ns[n - SWEEP], with_sample,
                      cut_half, cut_value);
            wait_core_ready();
            check_table($sformatf("reset %0d", n), cut_half, cut_value);
            resets_done++;
        end

        note($sformatf("%0d resets, %0d aimed at the take edge, %0d writes sent to place them, the cut write landed %0d times and was dropped %0d times",
                       resets_done, aimed, attempts_total, landed, dropped));
        if (targeted != aimed) begin
            note($sformatf("%0d resets hit the targeted case, %0d were aimed at it", targeted, aimed));
        end
        conclude();
    end

endmodule
