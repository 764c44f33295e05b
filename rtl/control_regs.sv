// ==============================================================================
// control_regs.sv: registers, counters, tables and channel table
// ==============================================================================

module control_regs (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    // register port
    input  logic                reg_valid,
    input  logic                reg_write,
    input  logic [15:2]         reg_addr,
    input  logic [31:0]         reg_wdata,
    output logic                reg_done,
    output logic                reg_error,
    output logic [31:0]         reg_rdata,

    // run configuration
    output logic                cfg_enable,
    output logic [9:0]          cfg_num_views,
    output logic [23:0]         cfg_src_dist,
    output logic [15:0]         cfg_det_center,
    output logic signed [23:0]  cfg_det_scale,
    output logic signed [23:0]  cfg_cos0,
    output logic signed [23:0]  cfg_sin0,
    output logic signed [23:0]  cfg_cos_step,
    output logic signed [23:0]  cfg_sin_step,

    // next tile geometry
    output logic signed [23:0]  next_origin_x,
    output logic signed [23:0]  next_origin_y,
    output logic signed [23:0]  next_step_i_x,
    output logic signed [23:0]  next_step_i_y,
    output logic signed [23:0]  next_step_j_x,
    output logic signed [23:0]  next_step_j_y,
    output logic                commit_pending,

    // tables
    output logic [255:0]        coef,
    output logic [1023:0]       hard_table,

    // status and events
    input  logic                geometry_taken,
    input  logic                window_clipped,
    input  logic                seq_busy,
    input  logic                status_wait_geometry,
    input  logic                status_wait_window,
    input  logic [7:0]          status_tile,
    input  logic [9:0]          status_view,
    input  logic                stale_inc,
    input  logic                tag_error_inc,
    input  logic                record_sent,
    input  logic                fit_idle,

    // channel table read port
    input  logic                chan_rd_en,
    input  logic [8:0]          chan_rd_addr,
    output logic [63:0]         chan_rd_data
);

    // --------------------------------------------------------------------------
    // Register map
    // --------------------------------------------------------------------------

    localparam logic [31:0] BLOCK_ID = 32'h4642_0100;

    localparam logic [4:0] ID            = 5'd0;
    localparam logic [4:0] CTRL          = 5'd1;
    localparam logic [4:0] STATUS        = 5'd2;
    localparam logic [4:0] COMMIT        = 5'd3;
    localparam logic [4:0] NUM_VIEWS     = 5'd4;
    localparam logic [4:0] SRC_DIST      = 5'd5;
    localparam logic [4:0] DET_CENTER    = 5'd6;
    localparam logic [4:0] DET_SCALE     = 5'd7;
    localparam logic [4:0] COS0          = 5'd8;
    localparam logic [4:0] SIN0          = 5'd9;
    localparam logic [4:0] COS_STEP      = 5'd10;
    localparam logic [4:0] SIN_STEP      = 5'd11;
    localparam logic [4:0] STALE_SAMPLES = 5'd12;
    localparam logic [4:0] TAG_ERRORS    = 5'd13;
    localparam logic [4:0] WINDOW_CLIPS  = 5'd14;
    localparam logic [4:0] RECORDS       = 5'd15;
    localparam logic [4:0] NEXT_ORIGIN_X = 5'd16;
    localparam logic [4:0] NEXT_ORIGIN_Y = 5'd17;
    localparam logic [4:0] NEXT_STEP_I_X = 5'd18;
    localparam logic [4:0] NEXT_STEP_I_Y = 5'd19;
    localparam logic [4:0] NEXT_STEP_J_X = 5'd20;
    localparam logic [4:0] NEXT_STEP_J_Y = 5'd21;

    logic [4:0]  index;
    logic        in_block;
    logic        in_filter;
    logic        in_harden;
    logic        in_channel;
    logic        in_run_config;
    logic        in_tables;
    logic        in_counters;
    logic        hit_config;
    logic        hit_next;
    logic        hit_read_only;
    logic        mapped;
    logic        status_busy;
    logic        access_error;
    logic        accepted;
    logic        write_ctrl;
    logic        write_commit;
    logic        write_config;
    logic        clear_counts;
    logic        table_access;
    logic        config_clk;
    logic        config_enable;
    logic        write_filter;
    logic        write_harden;
    logic        write_block;

    logic        enable_q;
    logic [9:0]  num_views_q;
    logic        commit_q;
    logic [15:0] stale_count;
    logic [15:0] tag_error_count;
    logic [15:0] clip_count;
    logic [31:0] record_count;
    logic [31:0] read_value;
    logic [31:0] status_word;

    logic        pin_men;
    logic        pin_wen;
    logic        pin_ren;
    logic [8:0]  pin_addr;
    logic [31:0] pin_din;
    logic        pin_high;
    logic [63:0] channel_dout;
    logic [2:0]  table_read_stage;
    logic        table_read_high;

    // --------------------------------------------------------------------------
    // Decode and access rules
    // --------------------------------------------------------------------------

    assign index      = reg_addr[6:2];
    assign in_block   = (reg_addr[15:7] == 9'd0);
    assign in_filter  = (reg_addr[15:6] == 10'd2);
    assign in_harden  = (reg_addr[15:7] == 9'd2);
    assign in_channel = (reg_addr[15:12] == 4'd1);

    assign in_run_config = in_block && (index >= NUM_VIEWS) && (index <= SIN_STEP);
    assign in_counters   = in_block && (index >= STALE_SAMPLES) && (index <= RECORDS);

    assign hit_config    = in_run_config || in_filter || in_harden;
    assign hit_next      = in_block && (index >= NEXT_ORIGIN_X) && (index <= NEXT_STEP_J_Y);
    assign hit_read_only = in_counters || (in_block && ((index == ID) || (index == STATUS)));
    assign in_tables     = in_filter || in_harden || in_channel;
    assign mapped        = (in_block && (index <= NEXT_STEP_J_Y)) || in_tables;

    assign status_busy = enable_q || seq_busy || !fit_idle;

    always_comb begin
        access_error = 1'b0;
        if (!mapped) begin
            access_error = 1'b1;
        end else if (in_channel && status_busy) begin
            access_error = 1'b1;
        end else if (reg_write && hit_read_only) begin
            access_error = 1'b1;
        end else if (reg_write && hit_config && status_busy) begin
            access_error = 1'b1;
        end else if (reg_write && hit_next && commit_q) begin
            access_error = 1'b1;
        end
    end

    assign accepted     = reg_valid && !access_error;
    assign write_ctrl   = accepted && reg_write && in_block && (index == CTRL);
    assign write_commit = accepted && reg_write && in_block && (index == COMMIT);
    assign write_config = accepted && reg_write && (hit_config || hit_next);
    assign clear_counts = write_ctrl && reg_wdata[1];
    assign table_access = accepted && in_channel;
    assign write_block  = write_config && in_block;
    assign write_filter = write_config && in_filter;
    assign write_harden = write_config && in_harden;

    // --------------------------------------------------------------------------
    // Control, commit and counters
    // --------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            commit_q <= 1'b0;
        end else begin
            if (write_ctrl) begin
                enable_q <= reg_wdata[0];
            end
            commit_q <= (commit_q && !geometry_taken) || (write_commit && reg_wdata[0]);
        end
    end

    // clear wins over a count in the same cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stale_count     <= '0;
            tag_error_count <= '0;
            clip_count      <= '0;
            record_count    <= '0;
        end else if (clear_counts) begin
            stale_count     <= '0;
            tag_error_count <= '0;
            clip_count      <= '0;
            record_count    <= '0;
        end else begin
            if (stale_inc && (stale_count != 16'hFFFF)) begin
                stale_count <= stale_count + 16'd1;
            end
            if (tag_error_inc && (tag_error_count != 16'hFFFF)) begin
                tag_error_count <= tag_error_count + 16'd1;
            end
            if (window_clipped && (clip_count != 16'hFFFF)) begin
                clip_count <= clip_count + 16'd1;
            end
            if (record_sent) begin
                record_count <= record_count + 32'd1;
            end
        end
    end

    // --------------------------------------------------------------------------
    // Configuration registers and tables on gated clocks
    // --------------------------------------------------------------------------

    // Each gate also opens while in reset, so the gated registers take their
    // reset values even when a simulation starts with the reset already low.
    assign config_enable = write_block || !rst_n;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (config_enable),
        .scan_en   (scan_en),
        .gated_clk (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            num_views_q    <= 10'd1;
            cfg_src_dist   <= '0;
            cfg_det_center <= '0;
            cfg_det_scale  <= '0;
            cfg_cos0       <= '0;
            cfg_sin0       <= '0;
            cfg_cos_step   <= '0;
            cfg_sin_step   <= '0;
            next_origin_x  <= '0;
            next_origin_y  <= '0;
            next_step_i_x  <= '0;
            next_step_i_y  <= '0;
            next_step_j_x  <= '0;
            next_step_j_y  <= '0;
        end else begin
            if (write_block && (index == NUM_VIEWS)) begin
                num_views_q <= reg_wdata[9:0];
            end
            if (write_block && (index == SRC_DIST)) begin
                cfg_src_dist <= reg_wdata[23:0];
            end
            if (write_block && (index == DET_CENTER)) begin
                cfg_det_center <= reg_wdata[15:0];
            end
            if (write_block && (index == DET_SCALE)) begin
                cfg_det_scale <= reg_wdata[23:0];
            end
            if (write_block && (index == COS0)) begin
                cfg_cos0 <= reg_wdata[23:0];
            end
            if (write_block && (index == SIN0)) begin
                cfg_sin0 <= reg_wdata[23:0];
            end
            if (write_block && (index == COS_STEP)) begin
                cfg_cos_step <= reg_wdata[23:0];
            end
            if (write_block && (index == SIN_STEP)) begin
                cfg_sin_step <= reg_wdata[23:0];
            end
            if (write_block && (index == NEXT_ORIGIN_X)) begin
                next_origin_x <= reg_wdata[23:0];
            end
            if (write_block && (index == NEXT_ORIGIN_Y)) begin
                next_origin_y <= reg_wdata[23:0];
            end
            if (write_block && (index == NEXT_STEP_I_X)) begin
                next_step_i_x <= reg_wdata[23:0];
            end
            if (write_block && (index == NEXT_STEP_I_Y)) begin
                next_step_i_y <= reg_wdata[23:0];
            end
            if (write_block && (index == NEXT_STEP_J_X)) begin
                next_step_j_x <= reg_wdata[23:0];
            end
            if (write_block && (index == NEXT_STEP_J_Y)) begin
                next_step_j_y <= reg_wdata[23:0];
            end
        end
    end

    // one gate for each table entry, so that the entries need no load enable
    for (genvar k = 0; k < 16; k++) begin : g_filter
        logic        entry_clk;
        logic [15:0] entry;

        clock_gate u_clock_gate (
            .clk       (clk),
            .enable    ((write_filter && (reg_addr[5:2] == 4'(k))) || !rst_n),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry <= '0;
            end else begin
                entry <= reg_wdata[15:0];
            end
        end

        assign coef[16*k +: 16] = entry;
    end

    for (genvar s = 0; s < 32; s++) begin : g_harden
        logic        entry_clk;
        logic [31:0] entry;

        clock_gate u_clock_gate (
            .clk       (clk),
            .enable    ((write_harden && (reg_addr[6:2] == 5'(s))) || !rst_n),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry <= '0;
            end else begin
                entry <= reg_wdata;
            end
        end

        assign hard_table[32*s +: 32] = entry;
    end

    // NUM_VIEWS reads as written, and 0 acts as 1
    assign cfg_enable     = enable_q;
    assign cfg_num_views  = (num_views_q == 10'd0) ? 10'd1 : num_views_q;
    assign commit_pending = commit_q;

    // --------------------------------------------------------------------------
    // Channel table
    // --------------------------------------------------------------------------

    // The linearizer reads only while busy and the host only while idle, so
    // the two never load the pin registers in the same cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_men <= 1'b0;
            pin_wen <= 1'b0;
            pin_ren <= 1'b0;
        end else begin
            pin_men <= chan_rd_en || table_access;
            pin_wen <= table_access && reg_write;
            pin_ren <= chan_rd_en || (table_access && !reg_write);
        end
    end

    always_ff @(posedge clk) begin
        if (chan_rd_en) begin
            pin_addr <= chan_rd_addr;
        end else if (table_access) begin
            pin_addr <= reg_addr[11:3];
        end
        if (table_access) begin
            pin_din  <= reg_wdata;
            pin_high <= reg_addr[2];
        end
    end

    sram_channel u_channel (
        .clk  (clk),
        .men  (pin_men),
        .wen  (pin_wen),
        .ren  (pin_ren),
        .addr (pin_addr),
        .din  ({pin_din, pin_din}),
        .bm   ({{32{pin_high}}, {32{!pin_high}}}),
        .dout (channel_dout)
    );

    assign chan_rd_data = channel_dout;

    // --------------------------------------------------------------------------
    // Read data and completion
    // --------------------------------------------------------------------------

    assign status_word = {
        6'd0,
        status_view,
        status_tile,
        4'd0,
        status_wait_window,
        status_wait_geometry,
        commit_q,
        status_busy
    };

    always_comb begin
        read_value = '0;
        if (in_filter) begin
            read_value = {16'd0, coef[16*reg_addr[5:2] +: 16]};
        end else if (in_harden) begin
            read_value = hard_table[32*reg_addr[6:2] +: 32];
        end else begin
            case (index)
                ID:            read_value = BLOCK_ID;
                CTRL:          read_value = {31'd0, enable_q};
                STATUS:        read_value = status_word;
                COMMIT:        read_value = {31'd0, commit_q};
                NUM_VIEWS:     read_value = {22'd0, num_views_q};
                SRC_DIST:      read_value = {8'd0, cfg_src_dist};
                DET_CENTER:    read_value = {16'd0, cfg_det_center};
                DET_SCALE:     read_value = {{8{cfg_det_scale[23]}}, cfg_det_scale};
                COS0:          read_value = {{8{cfg_cos0[23]}}, cfg_cos0};
                SIN0:          read_value = {{8{cfg_sin0[23]}}, cfg_sin0};
                COS_STEP:      read_value = {{8{cfg_cos_step[23]}}, cfg_cos_step};
                SIN_STEP:      read_value = {{8{cfg_sin_step[23]}}, cfg_sin_step};
                STALE_SAMPLES: read_value = {16'd0, stale_count};
                TAG_ERRORS:    read_value = {16'd0, tag_error_count};
                WINDOW_CLIPS:  read_value = {16'd0, clip_count};
                RECORDS:       read_value = record_count;
                NEXT_ORIGIN_X: read_value = {{8{next_origin_x[23]}}, next_origin_x};
                NEXT_ORIGIN_Y: read_value = {{8{next_origin_y[23]}}, next_origin_y};
                NEXT_STEP_I_X: read_value = {{8{next_step_i_x[23]}}, next_step_i_x};
                NEXT_STEP_I_Y: read_value = {{8{next_step_i_y[23]}}, next_step_i_y};
                NEXT_STEP_J_X: read_value = {{8{next_step_j_x[23]}}, next_step_j_x};
                NEXT_STEP_J_Y: read_value = {{8{next_step_j_y[23]}}, next_step_j_y};
                default:       read_value = '0;
            endcase
        end
    end

    // A channel-table access answers once its read data has left the macro
    // wrapper, four cycles after the request. Every other access answers in
    // the next cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_read_stage <= '0;
            reg_done         <= 1'b0;
        end else begin
            table_read_stage <= {table_read_stage[1:0], table_access};
            reg_done         <= (reg_valid && !table_access) || table_read_stage[2];
        end
    end

    always_ff @(posedge clk) begin
        if (reg_valid && !table_access) begin
            reg_error <= access_error;
            reg_rdata <= reg_write ? 32'd0 : read_value;
        end else if (table_read_stage[2]) begin
            reg_error <= 1'b0;
            reg_rdata <= table_read_high ? channel_dout[63:32] : channel_dout[31:0];
        end
    end

    always_ff @(posedge clk) begin
        if (table_access) begin
            table_read_high <= reg_addr[2];
        end
    end

    // --------------------------------------------------------------------------
    // Assertions
    // --------------------------------------------------------------------------

    /* verilator lint_off SYNCASYNCNET */
    a_one_access: assert property (@(posedge clk) disable iff (!rst_n)
        reg_valid |-> (table_read_stage == 3'd0));

    a_table_port_free: assert property (@(posedge clk) disable iff (!rst_n)
        !(chan_rd_en && table_access));
    /* verilator lint_on SYNCASYNCNET */

endmodule
