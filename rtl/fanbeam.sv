// ==============================================================================
// fanbeam.sv: fan-beam reconstruction and wall-edge block
// ==============================================================================

module fanbeam #(
    parameter int LANES = 2
) (
    // clocks, resets and test
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        test_mode,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out,

    // projection input
    input  logic        proj_valid,
    output logic        proj_ready,
    input  logic [15:0] proj_sample,
    input  logic [8:0]  proj_channel,
    input  logic [9:0]  proj_view,

    // window request
    output logic        win_valid,
    input  logic        win_ready,
    output logic [9:0]  win_view,
    output logic [8:0]  win_first,
    output logic [7:0]  win_count,

    // result records
    output logic        res_valid,
    input  logic        res_ready,
    output logic [63:0] res_data,

    // AHB-Lite slave
    input  logic        ahb_hsel,
    input  logic [15:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]  ahb_hburst,
    input  logic [3:0]  ahb_hprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata
);

    // --------------------------------------------------------------------------
    // Signals
    // --------------------------------------------------------------------------

    // core reset
    logic                      core_rst_n;

    // register path
    logic                      transfer_start;
    logic                      transfer_write;
    logic [15:2]               transfer_addr;
    logic [31:0]               transfer_wdata;
    logic                      transfer_ready;
    logic                      transfer_done;
    logic                      transfer_error;
    logic [31:0]               transfer_rdata;
    logic                      core_running;
    logic                      reg_valid;
    logic                      reg_write;
    logic [15:2]               reg_addr;
    logic [31:0]               reg_wdata;
    logic                      reg_done;
    logic                      reg_error;
    logic [31:0]               reg_rdata;

    // configuration
    logic                      cfg_enable;
    logic [9:0]                cfg_num_views;
    logic [23:0]               cfg_src_dist;
    logic [15:0]               cfg_det_center;
    logic signed [23:0]        cfg_det_scale;
    logic signed [23:0]        cfg_cos0;
    logic signed [23:0]        cfg_sin0;
    logic signed [23:0]        cfg_cos_step;
    logic signed [23:0]        cfg_sin_step;
    logic signed [23:0]        next_origin_x;
    logic signed [23:0]        next_origin_y;
    logic signed [23:0]        next_step_i_x;
    logic signed [23:0]        next_step_i_y;
    logic signed [23:0]        next_step_j_x;
    logic signed [23:0]        next_step_j_y;
    logic                      commit_pending;
    logic [255:0]              coef;
    logic [1023:0]             hard_table;

    // status and events
    logic                      geometry_taken;
    logic                      window_clipped;
    logic                      seq_busy;
    logic                      status_wait_geometry;
    logic                      status_wait_window;
    logic [7:0]                status_tile;
    logic [9:0]                status_view;
    logic                      stale_inc;
    logic                      tag_error_inc;
    logic                      record_sent;
    logic                      fit_idle;

    // channel table
    logic                      chan_rd_en;
    logic [8:0]                chan_rd_addr;
    logic [63:0]               chan_rd_data;

    // window requests to the linearizer and filter
    logic                      req_start;
    logic [9:0]                req_view;
    logic [8:0]                req_first;
    logic [7:0]                req_count;
    logic                      fill_start;
    logic                      fill_half;
    logic [8:0]                fill_w0;
    logic [7:0]                fill_words;
    logic [8:0]                fill_first;
    logic [7:0]                fill_count;
    logic                      fill_done;

    // linearized samples
    logic                      lin_valid;
    logic [15:0]               lin_sample;
    logic [8:0]                lin_channel;

    // window writes to the lanes
    logic                      fill_wr_en;
    logic [7:0]                fill_wr_addr;
    logic [31:0]               fill_wr_data;

    // views to the lanes
    logic                      view_start;
    logic                      view_first;
    logic                      view_last;
    logic                      view_half;
    logic [8:0]                view_w0;
    logic [7:0]                view_words;
    logic signed [31:0]        coef_u0;
    logic signed [31:0]        coef_dui;
    logic signed [31:0]        coef_duj;
    logic signed [31:0]        coef_n0;
    logic signed [31:0]        coef_dni;
    logic signed [31:0]        coef_dnj;
    logic                      slot_issue;
    logic                      view_after_tile;

    // lane updates
    logic [LANES-1:0]          upd_valid;
    logic [2*LANES-1:0]        upd_bank;
    logic [9*LANES-1:0]        upd_word;
    logic [5*LANES-1:0]        upd_line;
    logic [32*LANES-1:0]       upd_value;
    logic [LANES-1:0]          upd_first;
    logic [LANES-1:0]          upd_last;

    // edge fitter
    logic                      fit_start;
    logic [7:0]                fit_tile;
    logic                      fit_ready;
    logic [5:0]                fit_granted;
    logic                      fit_rd_en;
    logic [8:0]                fit_rd_word;
    logic [127:0]              fit_rd_data;
    logic [4:0]                max_line;
    logic [31:0]               max_value;
    logic [5:0]                fit_progress_line;
    logic [4:0]                fit_progress_word;

    // scan chains are stitched by the flow
    assign scan_out = '0;

    // --------------------------------------------------------------------------
    // Core reset
    // --------------------------------------------------------------------------

    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    // --------------------------------------------------------------------------
    // Register path
    // --------------------------------------------------------------------------

    ahb_slave u_ahb_slave (
        .hclk           (hclk),
        .hresetn        (hresetn),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hready),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .ahb_hrdata     (ahb_hrdata),
        .transfer_start (transfer_start),
        .transfer_write (transfer_write),
        .transfer_addr  (transfer_addr),
        .transfer_wdata (transfer_wdata),
        .transfer_ready (transfer_ready),
        .transfer_done  (transfer_done),
        .transfer_error (transfer_error),
        .transfer_rdata (transfer_rdata),
        .core_running   (core_running)
    );

    reg_bridge u_reg_bridge (
        .hclk           (hclk),
        .hresetn        (hresetn),
        .transfer_start (transfer_start),
        .transfer_write (transfer_write),
        .transfer_addr  (transfer_addr),
        .transfer_wdata (transfer_wdata),
        .transfer_ready (transfer_ready),
        .transfer_done  (transfer_done),
        .transfer_error (transfer_error),
        .transfer_rdata (transfer_rdata),
        .core_running   (core_running),
        .clk            (clk),
        .rst_n          (core_rst_n),
        .reg_valid      (reg_valid),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_done       (reg_done),
        .reg_error      (reg_error),
        .reg_rdata      (reg_rdata)
    );

    control_regs u_control_regs (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .reg_valid            (reg_valid),
        .reg_write            (reg_write),
        .reg_addr             (reg_addr),
        .reg_wdata            (reg_wdata),
        .reg_done             (reg_done),
        .reg_error            (reg_error),
        .reg_rdata            (reg_rdata),
        .cfg_enable           (cfg_enable),
        .cfg_num_views        (cfg_num_views),
        .cfg_src_dist         (cfg_src_dist),
        .cfg_det_center       (cfg_det_center),
        .cfg_det_scale        (cfg_det_scale),
        .cfg_cos0             (cfg_cos0),
        .cfg_sin0             (cfg_sin0),
        .cfg_cos_step         (cfg_cos_step),
        .cfg_sin_step         (cfg_sin_step),
        .next_origin_x        (next_origin_x),
        .next_origin_y        (next_origin_y),
        .next_step_i_x        (next_step_i_x),
        .next_step_i_y        (next_step_i_y),
        .next_step_j_x        (next_step_j_x),
        .next_step_j_y        (next_step_j_y),
        .commit_pending       (commit_pending),
        .coef                 (coef),
        .hard_table           (hard_table),
        .geometry_taken       (geometry_taken),
        .window_clipped       (window_clipped),
        .seq_busy             (seq_busy),
        .status_wait_geometry (status_wait_geometry),
        .status_wait_window   (status_wait_window),
        .status_tile          (status_tile),
        .status_view          (status_view),
        .stale_inc            (stale_inc),
        .tag_error_inc        (tag_error_inc),
        .record_sent          (record_sent),
        .fit_idle             (fit_idle),
        .chan_rd_en           (chan_rd_en),
        .chan_rd_addr         (chan_rd_addr),
        .chan_rd_data         (chan_rd_data)
    );

    // --------------------------------------------------------------------------
    // Sequencer
    // --------------------------------------------------------------------------

    sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .cfg_enable           (cfg_enable),
        .cfg_num_views        (cfg_num_views),
        .cfg_src_dist         (cfg_src_dist),
        .cfg_det_center       (cfg_det_center),
        .cfg_det_scale        (cfg_det_scale),
        .cfg_cos0             (cfg_cos0),
        .cfg_sin0             (cfg_sin0),
        .cfg_cos_step         (cfg_cos_step),
        .cfg_sin_step         (cfg_sin_step),
        .next_origin_x        (next_origin_x),
        .next_origin_y        (next_origin_y),
        .next_step_i_x        (next_step_i_x),
        .next_step_i_y        (next_step_i_y),
        .next_step_j_x        (next_step_j_x),
        .next_step_j_y        (next_step_j_y),
        .commit_pending       (commit_pending),
        .geometry_taken       (geometry_taken),
        .window_clipped       (window_clipped),
        .seq_busy             (seq_busy),
        .status_wait_geometry (status_wait_geometry),
        .status_wait_window   (status_wait_window),
        .status_tile          (status_tile),
        .status_view          (status_view),
        .win_valid            (win_valid),
        .win_ready            (win_ready),
        .win_view             (win_view),
        .win_first            (win_first),
        .win_count            (win_count),
        .req_start            (req_start),
        .req_view             (req_view),
        .req_first            (req_first),
        .req_count            (req_count),
        .fill_start           (fill_start),
        .fill_half            (fill_half),
        .fill_w0              (fill_w0),
        .fill_words           (fill_words),
        .fill_first           (fill_first),
        .fill_count           (fill_count),
        .fill_done            (fill_done),
        .view_start           (view_start),
        .view_first           (view_first),
        .view_last            (view_last),
        .view_half            (view_half),
        .view_w0              (view_w0),
        .view_words           (view_words),
        .coef_u0              (coef_u0),
        .coef_dui             (coef_dui),
        .coef_duj             (coef_duj),
        .coef_n0              (coef_n0),
        .coef_dni             (coef_dni),
        .coef_dnj             (coef_dnj),
        .slot_issue           (slot_issue),
        .view_after_tile      (view_after_tile),
        .fit_start            (fit_start),
        .fit_tile             (fit_tile),
        .fit_ready            (fit_ready),
        .fit_granted          (fit_granted)
    );

    // --------------------------------------------------------------------------
    // Linearizer and ramp filter
    // --------------------------------------------------------------------------

    linearizer u_linearizer (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .proj_valid    (proj_valid),
        .proj_ready    (proj_ready),
        .proj_sample   (proj_sample),
        .proj_channel  (proj_channel),
        .proj_view     (proj_view),
        .req_start     (req_start),
        .req_view      (req_view),
        .req_first     (req_first),
        .req_count     (req_count),
        .chan_rd_en    (chan_rd_en),
        .chan_rd_addr  (chan_rd_addr),
        .chan_rd_data  (chan_rd_data),
        .hard_table    (hard_table),
        .lin_valid     (lin_valid),
        .lin_sample    (lin_sample),
        .lin_channel   (lin_channel),
        .stale_inc     (stale_inc),
        .tag_error_inc (tag_error_inc)
    );

    ramp_filter #(
        .LANES (LANES)
    ) u_ramp_filter (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .coef         (coef),
        .fill_start   (fill_start),
        .fill_half    (fill_half),
        .fill_w0      (fill_w0),
        .fill_words   (fill_words),
        .fill_first   (fill_first),
        .fill_count   (fill_count),
        .fill_done    (fill_done),
        .lin_valid    (lin_valid),
        .lin_sample   (lin_sample),
        .lin_channel  (lin_channel),
        .fill_wr_en   (fill_wr_en),
        .fill_wr_addr (fill_wr_addr),
        .fill_wr_data (fill_wr_data)
    );

    // --------------------------------------------------------------------------
    // Backprojection lanes
    // --------------------------------------------------------------------------

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        bp_lane #(
            .LANE  (lane),
            .LANES (LANES)
        ) u_lane (
            .clk          (clk),
            .rst_n        (core_rst_n),
            .scan_en      (scan_en),
            .view_start   (view_start),
            .view_first   (view_first),
            .view_last    (view_last),
            .view_half    (view_half),
            .view_w0      (view_w0),
            .view_words   (view_words),
            .coef_u0      (coef_u0),
            .coef_dui     (coef_dui),
            .coef_duj     (coef_duj),
            .coef_n0      (coef_n0),
            .coef_dni     (coef_dni),
            .coef_dnj     (coef_dnj),
            .slot_issue   (slot_issue),
            .fill_wr_en   (fill_wr_en),
            .fill_wr_addr (fill_wr_addr),
            .fill_wr_data (fill_wr_data),
            .upd_valid    (upd_valid[lane]),
            .upd_bank     (upd_bank[2*lane +: 2]),
            .upd_word     (upd_word[9*lane +: 9]),
            .upd_line     (upd_line[5*lane +: 5]),
            .upd_value    (upd_value[32*lane +: 32]),
            .upd_first    (upd_first[lane]),
            .upd_last     (upd_last[lane])
        );
    end

    // --------------------------------------------------------------------------
    // Image banks and edge fitter
    // --------------------------------------------------------------------------

    bank_crossbar #(
        .LANES (LANES)
    ) u_bank_crossbar (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .upd_valid         (upd_valid),
        .upd_bank          (upd_bank),
        .upd_word          (upd_word),
        .upd_line          (upd_line),
        .upd_value         (upd_value),
        .upd_first         (upd_first),
        .upd_last          (upd_last),
        .fit_rd_en         (fit_rd_en),
        .fit_rd_word       (fit_rd_word),
        .fit_rd_data       (fit_rd_data),
        .max_line          (max_line),
        .max_value         (max_value),
        .fit_progress_line (fit_progress_line),
        .fit_progress_word (fit_progress_word),
        .view_after_tile   (view_after_tile)
    );

    edge_fitter u_edge_fitter (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .fit_start         (fit_start),
        .fit_tile          (fit_tile),
        .fit_ready         (fit_ready),
        .fit_granted       (fit_granted),
        .fit_idle          (fit_idle),
        .fit_rd_en         (fit_rd_en),
        .fit_rd_word       (fit_rd_word),
        .fit_rd_data       (fit_rd_data),
        .max_line          (max_line),
        .max_value         (max_value),
        .fit_progress_line (fit_progress_line),
        .fit_progress_word (fit_progress_word),
        .res_valid         (res_valid),
        .res_ready         (res_ready),
        .res_data          (res_data),
        .record_sent       (record_sent)
    );

endmodule
