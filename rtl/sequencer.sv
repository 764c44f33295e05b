// ==============================================================================
// sequencer.sv: views, tiles, coefficients, windows and slot issue
// ==============================================================================

module sequencer
    import fanbeam_pkg::*;
#(
    parameter int LANES = 2
) (
    input  logic               clk,
    input  logic               rst_n,

    // run configuration
    input  logic               cfg_enable,
    input  logic [9:0]         cfg_num_views,
    input  logic [23:0]        cfg_src_dist,
    input  logic [15:0]        cfg_det_center,
    input  logic signed [23:0] cfg_det_scale,
    input  logic signed [23:0] cfg_cos0,
    input  logic signed [23:0] cfg_sin0,
    input  logic signed [23:0] cfg_cos_step,
    input  logic signed [23:0] cfg_sin_step,

    // committed geometry of the next tile
    input  logic signed [23:0] next_origin_x,
    input  logic signed [23:0] next_origin_y,
    input  logic signed [23:0] next_step_i_x,
    input  logic signed [23:0] next_step_i_y,
    input  logic signed [23:0] next_step_j_x,
    input  logic signed [23:0] next_step_j_y,
    input  logic               commit_pending,

    // status to the registers
    output logic               geometry_taken,
    output logic               window_clipped,
    output logic               seq_busy,
    output logic               status_wait_geometry,
    output logic               status_wait_window,
    output logic [7:0]         status_tile,
    output logic [9:0]         status_view,

    // window request
    output logic               win_valid,
    input  logic               win_ready,
    output logic [9:0]         win_view,
    output logic [8:0]         win_first,
    output logic [7:0]         win_count,

    // linearizer and filter
    output logic               req_start,
    output logic [9:0]         req_view,
    output logic [8:0]         req_first,
    output logic [7:0]         req_count,
    output logic               fill_start,
    output logic               fill_half,
    output logic [8:0]         fill_w0,
    output logic [7:0]         fill_words,
    output logic [8:0]         fill_first,
    output logic [7:0]         fill_count,
    input  logic               fill_done,

    // lanes
    output logic               view_start,
    output logic               view_first,
    output logic               view_last,
    output logic               view_half,
    output logic [8:0]         view_w0,
    output logic [7:0]         view_words,
    output logic signed [31:0] coef_u0,
    output logic signed [31:0] coef_dui,
    output logic signed [31:0] coef_duj,
    output logic signed [31:0] coef_n0,
    output logic signed [31:0] coef_dni,
    output logic signed [31:0] coef_dnj,
    output logic               slot_issue,
    output logic               view_after_tile,

    // edge fitter
    output logic               fit_start,
    output logic [7:0]         fit_tile,
    input  logic               fit_ready,
    input  logic [5:0]         fit_granted
);

    // ==========================================================================
    // Constants
    // ==========================================================================

    localparam int SLOTS      = (2048 + LANES - 1) / LANES;
    localparam int SLOT_BITS  = $clog2(SLOTS + 1);
    localparam int LEAD_BITS  = $clog2(VIEW_START_LEAD + 1);

    // The fitter grants line 0 in the cycle of fit_start when its reads can
    // begin within the grant lead; the edge fitter derives the same figure.
    localparam int FIT_GRANT_LEAD     = BANK_WRITE_LAND - 2;
    localparam bit LINE_ZERO_AT_START = BANK_READ_DONE - 1 <= FIT_GRANT_LEAD;

    // slots of a first view that touch line 31
    localparam int LINE_31_FIRST_SLOT = 1984 / LANES;
    localparam int LINE_31_SLOTS      = SLOTS - LINE_31_FIRST_SLOT;

    // Preparation steps. A product issued at slot s is summed at s + 2 and
    // can be captured at s + 3; a pair issued at s and s + 1 is complete at
    // s + 4. A corner slot puts X + 64 Y - Y or X + 32 Y - Y into the sum
    // at s + 1 instead of a product, and the second slot of a chained pair
    // adds to the first one's result.
    localparam int SLOT_U0        = 0;
    localparam int SLOT_DUI       = 2;
    localparam int SLOT_V0        = 4;
    localparam int SLOT_DUJ       = 6;
    localparam int SLOT_N0        = 8;
    localparam int SLOT_DVJ       = 10;
    localparam int SLOT_DVI       = 12;
    localparam int SLOT_DNJ       = 14;
    localparam int SLOT_DNI       = 16;
    localparam int SLOT_N01       = 18;
    localparam int SLOT_U01       = 19;
    localparam int SLOT_U11       = 20;
    localparam int SLOT_N11       = 22;
    localparam int SLOT_COS       = 24;
    localparam int SLOT_SIN       = 26;
    localparam int SLOT_U10       = 29;
    localparam int SLOT_N10       = 30;

    // Two dividers take two corners each, as their operands become ready.
    localparam int DIVIDE_STEPS   = 10;
    localparam int STEP_LOAD_00   = SLOT_N0 + 5;
    localparam int STEP_FIRST_00  = STEP_LOAD_00 + 1;
    localparam int STEP_FIRST_11  = SLOT_N11 + 5;
    localparam int STEP_FIRST_01  = SLOT_U01 + 4;
    localparam int STEP_FIRST_10  = SLOT_N10 + 4;
    localparam int STEP_FOLD_00   = STEP_FIRST_00 + DIVIDE_STEPS;
    localparam int STEP_FOLD_11   = STEP_FIRST_11 + DIVIDE_STEPS;
    localparam int STEP_FOLD_01   = STEP_FIRST_01 + DIVIDE_STEPS;
    localparam int STEP_FOLD_10   = STEP_FIRST_10 + DIVIDE_STEPS;
    localparam int STEP_BOUNDS    = STEP_FOLD_10 + 1;
    localparam int STEP_REQUEST   = STEP_BOUNDS + 1;

    // accumulator bases
    localparam logic [2:0] BASE_ZERO  = 3'd0;
    localparam logic [2:0] BASE_ACC   = 3'd1;
    localparam logic [2:0] BASE_DIST  = 3'd2;
    localparam logic [2:0] BASE_FLOOR = 3'd3;
    localparam logic [2:0] BASE_HALF  = 3'd4;
    localparam logic [2:0] BASE_U0    = 3'd5;
    localparam logic [2:0] BASE_N0    = 3'd6;

    // sum of the Booth rows' sign corrections, modulo 2^49
    function automatic logic [48:0] booth_sign_fix();
        logic [48:0] fix;
        fix = '0;
        for (int j = 0; j < 12; j++) begin
            fix = fix - (49'd1 << (27 + 2 * j));
        end
        return fix;
    endfunction

    localparam logic [48:0] SIGN_FIX = booth_sign_fix();

    // elaboration checks
    if (LANES < 2 || LANES > 3) begin : g_lanes_check
        $error("sequencer: LANES must be 2 or 3");
    end
    if (VIEW_START_LEAD < 1) begin : g_lead_check
        $error("sequencer: the first slot of a view needs a cycle after view_start");
    end

    // The request for view v + 1 leaves STEP_REQUEST + 2 cycles or more after
    // the last slot of view v - 1, whose half it refills.
    if (STEP_REQUEST + 2 <= WINDOW_READ_DONE) begin : g_half_check
        $error("sequencer: a fill can meet the lanes' reads of its half");
    end

    // The fitter's last read of a tile, word 15 of line 31, leaves the port A
    // pin registers before the second view's first accumulate read enters
    // them. Line 31's slots start two cycles after its grant at the earliest,
    // and the second view follows the first without a gap.
    if (FIT_GRANT_LEAD + 14 >= LINE_31_SLOTS + BANK_READ_DONE) begin : g_handover_check
        $error("sequencer: the fitter's last read can meet the second view's accumulate reads");
    end

    // ==========================================================================
    // Declarations
    // ==========================================================================

    typedef enum logic [1:0] {
        PREP_WAIT,
        PREP_START,
        PREP_RUN,
        PREP_READY
    } prep_state_t;

    // preparation control
    prep_state_t        prep_state;
    logic               take_pending;
    logic               restart_numbering;
    logic               enable_q;
    logic               tile_seen;
    logic [5:0]         step;
    logic               running;
    logic [9:0]         last_view_index;

    // prepared view
    logic [9:0]         prep_view;
    logic [7:0]         prep_tile;
    logic               prep_first;
    logic               prep_last;
    logic               prep_half;
    logic               prep_gated;
    logic [8:0]         prep_w0;
    logic [7:0]         prep_words;
    logic [8:0]         prep_first_channel;
    logic [7:0]         prep_count;
    logic               clipped_q;

    // geometry and view direction
    logic signed [23:0] origin_x;
    logic signed [23:0] origin_y;
    logic signed [23:0] step_i_x;
    logic signed [23:0] step_i_y;
    logic signed [23:0] step_j_x;
    logic signed [23:0] step_j_y;
    logic signed [23:0] cos_q;
    logic signed [23:0] sin_q;

    // multiplier
    logic signed [26:0] operand_a;
    logic signed [23:0] operand_b;
    logic               negate;
    logic signed [26:0] op_a_q;
    logic signed [23:0] op_b_q;
    logic               negate_q;
    logic [24:0]        b_window;
    logic [48:0]        partial [0:12];
    logic [48:0]        level_1 [0:8];
    logic [48:0]        level_2 [0:5];
    logic [48:0]        level_3 [0:3];
    logic [48:0]        level_4 [0:2];
    logic [48:0]        tree_sum;
    logic [48:0]        tree_carry;
    logic               inject;
    logic [31:0]        inject_value;
    logic               inject_by_64;
    logic [48:0]        inject_shifted;
    logic [48:0]        sum_q;
    logic [48:0]        carry_q;
    logic [2:0]         base_next;
    logic [2:0]         base_select;
    logic [48:0]        base;
    logic [48:0]        acc;
    logic signed [26:0] acc_length;

    // corners and dividers
    logic [3:0]         corner_used;
    logic [3:0]         corner_negative;
    logic [3:0]         corner_beyond;
    logic [3:0]         load_u;
    logic [3:0]         load_n;
    logic [1:0]         divider_load_u;
    logic [1:0]         divider_load_n;
    logic [24:0]        divider_u [0:1];
    logic [24:0]        divider_n [0:1];
    logic [1:0]         step_next;
    logic [1:0]         shift_next;
    logic [1:0]         divide_step;
    logic [1:0]         divide_shift;
    logic [9:0]         quotient [0:1];
    logic               fold;
    logic [1:0]         fold_corner;
    logic [9:0]         fold_quotient;
    logic signed [10:0] coordinate;
    logic signed [10:0] low_q;
    logic signed [10:0] high_q;
    logic               any_used_q;
    logic signed [10:0] bound_w0;
    logic signed [10:0] bound_w1;
    logic [8:0]         w0_q;
    logic [8:0]         w1_q;
    logic               empty_q;
    logic               clip_q;
    logic               empty_next;
    logic               clip_next;
    logic [8:0]         w0_next;
    logic [8:0]         w1_next;
    logic [9:0]         last_channel;
    logic [8:0]         first_channel;

    // request and fill
    logic               window_ready;

    // slot issue
    logic [SLOT_BITS-1:0] slots_left;
    logic [LEAD_BITS-1:0] lead_wait;
    logic [11:0]        gate_pixel;
    logic [4:0]         gate_line;
    logic [5:0]         granted;
    logic               slot_open;
    logic               issue_slot;
    logic               last_slot;
    logic               begin_view;
    logic               hand_off;
    logic               handoff_pending;
    logic               active_gated;
    logic               active_last;
    logic               active_half;
    logic [7:0]         active_tile;
    logic [9:0]         active_view;

    // ==========================================================================
    // Preparation control
    // ==========================================================================

    assign running         = prep_state == PREP_RUN;
    assign last_view_index = (cfg_num_views == 10'd0) ? 10'd0 : cfg_num_views - 10'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prep_state        <= PREP_WAIT;
            take_pending      <= 1'b0;
            restart_numbering <= 1'b1;
            enable_q          <= 1'b0;
            tile_seen         <= 1'b0;
            step              <= '0;
            prep_view         <= '0;
            prep_tile         <= '0;
            prep_first        <= 1'b0;
            prep_last         <= 1'b0;
            prep_half         <= 1'b1;
            prep_gated        <= 1'b0;
        end else begin
            enable_q <= cfg_enable;

            // tiles count from 0 after each rising edge of the enable
            if (cfg_enable && !enable_q) begin
                restart_numbering <= 1'b1;
            end else if (geometry_taken) begin
                restart_numbering <= 1'b0;
            end

            if (begin_view) begin
                tile_seen <= 1'b1;
            end

            unique case (prep_state)
                PREP_WAIT: begin
                    if (cfg_enable && commit_pending) begin
                        prep_state   <= PREP_START;
                        take_pending <= 1'b1;
                    end
                end

                PREP_START: begin
                    prep_state   <= PREP_RUN;
                    take_pending <= 1'b0;
                    step         <= '0;
                    prep_half    <= !prep_half;
                    if (take_pending) begin
                        prep_view  <= '0;
                        prep_tile  <= restart_numbering ? 8'd0 : prep_tile + 8'd1;
                        prep_first <= 1'b1;
                        prep_last  <= last_view_index == 10'd0;
                        prep_gated <= tile_seen;
                    end else begin
                        prep_view  <= prep_view + 10'd1;
                        prep_first <= 1'b0;
                        prep_last  <= prep_view + 10'd1 == last_view_index;
                        prep_gated <= 1'b0;
                    end
                end

                PREP_RUN: begin
                    step <= step + 6'd1;
                    if (step == 6'(STEP_REQUEST)) begin
                        prep_state <= PREP_READY;
                    end
                end

                PREP_READY: begin
                    if (begin_view) begin
                        if (!prep_last) begin
                            prep_state <= PREP_START;
                        end else if (cfg_enable && commit_pending) begin
                            prep_state   <= PREP_START;
                            take_pending <= 1'b1;
                        end else begin
                            prep_state <= PREP_WAIT;
                        end
                    end
                end
            endcase
        end
    end

    assign geometry_taken = (prep_state == PREP_START) && take_pending;

    // geometry latched once per tile and used for every view of it
    always_ff @(posedge clk) begin
        if (geometry_taken) begin
            origin_x <= next_origin_x;
            origin_y <= next_origin_y;
            step_i_x <= next_step_i_x;
            step_i_y <= next_step_i_y;
            step_j_x <= next_step_j_x;
            step_j_y <= next_step_j_y;
        end
    end

    // view direction, restarted at view 0 of every tile
    always_ff @(posedge clk) begin
        if (geometry_taken) begin
            cos_q <= cfg_cos0;
            sin_q <= cfg_sin0;
        end else if (running && step == 6'(SLOT_COS + 4)) begin
            cos_q <= acc[45:22];
        end else if (running && step == 6'(SLOT_SIN + 4)) begin
            sin_q <= acc[45:22];
        end
    end

    // ==========================================================================
    // Shared multiplier
    // ==========================================================================

    // operands by slot
    always_comb begin
        unique case (step)
            6'(SLOT_U0),
            6'(SLOT_V0):          operand_a = 27'(origin_x);
            6'(SLOT_U0 + 1),
            6'(SLOT_V0 + 1):      operand_a = 27'(origin_y);
            6'(SLOT_DUI),
            6'(SLOT_DVI):         operand_a = 27'(step_i_x);
            6'(SLOT_DUI + 1),
            6'(SLOT_DVI + 1):     operand_a = 27'(step_i_y);
            6'(SLOT_DUJ),
            6'(SLOT_DVJ):         operand_a = 27'(step_j_x);
            6'(SLOT_DUJ + 1),
            6'(SLOT_DVJ + 1):     operand_a = 27'(step_j_y);
            6'(SLOT_N0),
            6'(SLOT_DNI),
            6'(SLOT_DNJ):         operand_a = acc_length;
            6'(SLOT_N0 + 1):      operand_a = coef_u0[26:0];
            6'(SLOT_DNI + 1):     operand_a = coef_dui[26:0];
            6'(SLOT_DNJ + 1):     operand_a = coef_duj[26:0];
            6'(SLOT_COS),
            6'(SLOT_SIN):         operand_a = 27'(cfg_cos_step);
            6'(SLOT_COS + 1),
            6'(SLOT_SIN + 1):     operand_a = 27'(cfg_sin_step);
            default:              operand_a = '0;
        endcase

        unique case (step)
            6'(SLOT_U0),
            6'(SLOT_DUI),
            6'(SLOT_V0 + 1),
            6'(SLOT_DUJ),
            6'(SLOT_DVI + 1),
            6'(SLOT_DVJ + 1),
            6'(SLOT_COS),
            6'(SLOT_SIN + 1):     operand_b = cos_q;
            6'(SLOT_U0 + 1),
            6'(SLOT_DUI + 1),
            6'(SLOT_V0),
            6'(SLOT_DUJ + 1),
            6'(SLOT_DVI),
            6'(SLOT_DVJ),
            6'(SLOT_COS + 1),
            6'(SLOT_SIN):         operand_b = sin_q;
            6'(SLOT_N0),
            6'(SLOT_DNI),
            6'(SLOT_DNJ):         operand_b = cfg_det_scale;
            6'(SLOT_N0 + 1),
            6'(SLOT_DNI + 1),
            6'(SLOT_DNJ + 1):     operand_b = {8'd0, cfg_det_center};
            default:              operand_b = '0;
        endcase

        unique case (step)
            6'(SLOT_U0),
            6'(SLOT_U0 + 1),
            6'(SLOT_DUI),
            6'(SLOT_DUI + 1),
            6'(SLOT_V0),
            6'(SLOT_DUJ),
            6'(SLOT_DUJ + 1),
            6'(SLOT_DVI),
            6'(SLOT_DVJ),
            6'(SLOT_COS + 1):     negate = 1'b1;
            default:              negate = 1'b0;
        endcase
    end

    // a length from a completed ru or rv pair
    assign acc_length = acc[48:22];

    always_ff @(posedge clk) begin
        op_a_q   <= operand_a;
        op_b_q   <= operand_b;
        negate_q <= negate;
    end

    // Booth rows, radix 4. Each row's sign bit is inverted and the constant
    // SIGN_FIX takes back the sign extension; the +1 of each negated row
    // rides in the constant row.
    assign b_window = {op_b_q, 1'b0};

    always_comb begin
        logic [2:0]  digit;
        logic        one;
        logic        two;
        logic        minus;
        logic [27:0] magnitude;
        logic [27:0] row;

        partial[12] = SIGN_FIX;
        for (int j = 0; j < 12; j++) begin
            digit     = b_window[2*j +: 3];
            one       = digit[1] ^ digit[0];
            two       = (digit == 3'b100) || (digit == 3'b011);
            minus     = digit[2] ^ negate_q;
            magnitude = one ? 28'(op_a_q) : (two ? {op_a_q, 1'b0} : 28'd0);
            row       = magnitude ^ {28{minus}};
            partial[j]      = 49'({~row[27], row[26:0]}) << (2 * j);
            partial[12][2*j] = minus;
        end
    end

    // carry-save tree, 13 rows to 2 in five levels
    function automatic logic [48:0] csa_sum(input logic [48:0] x, input logic [48:0] y, input logic [48:0] z);
        return x ^ y ^ z;
    endfunction

    function automatic logic [48:0] csa_carry(input logic [48:0] x, input logic [48:0] y, input logic [48:0] z);
        return ((x & y) | (x & z) | (y & z)) << 1;
    endfunction

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            level_1[2*k]     = csa_sum(partial[3*k], partial[3*k+1], partial[3*k+2]);
            level_1[2*k+1]   = csa_carry(partial[3*k], partial[3*k+1], partial[3*k+2]);
        end
        level_1[8] = partial[12];

        for (int k = 0; k < 3; k++) begin
            level_2[2*k]     = csa_sum(level_1[3*k], level_1[3*k+1], level_1[3*k+2]);
            level_2[2*k+1]   = csa_carry(level_1[3*k], level_1[3*k+1], level_1[3*k+2]);
        end

        for (int k = 0; k < 2; k++) begin
            level_3[2*k]     = csa_sum(level_2[3*k], level_2[3*k+1], level_2[3*k+2]);
            level_3[2*k+1]   = csa_carry(level_2[3*k], level_2[3*k+1], level_2[3*k+2]);
        end

        level_4[0] = csa_sum(level_3[0], level_3[1], level_3[2]);
        level_4[1] = csa_carry(level_3[0], level_3[1], level_3[2]);
        level_4[2] = level_3[3];

        tree_sum   = csa_sum(level_4[0], level_4[1], level_4[2]);
        tree_carry = csa_carry(level_4[0], level_4[1], level_4[2]);
    end

    // Corner slots: the sum row carries the shifted Y and the +1, the carry
    // row ~Y.
    always_comb begin
        unique case (step)
            6'(SLOT_U11 + 1),
            6'(SLOT_U10 + 1):     inject_value = coef_dui;
            6'(SLOT_U01 + 1),
            6'(SLOT_U11 + 2):     inject_value = coef_duj;
            6'(SLOT_N11 + 1),
            6'(SLOT_N10 + 1):     inject_value = coef_dni;
            default:              inject_value = coef_dnj;
        endcase

        unique case (step)
            6'(SLOT_N01 + 1),
            6'(SLOT_U01 + 1),
            6'(SLOT_U11 + 1),
            6'(SLOT_U11 + 2),
            6'(SLOT_N11 + 1),
            6'(SLOT_N11 + 2),
            6'(SLOT_U10 + 1),
            6'(SLOT_N10 + 1):     inject = running;
            default:              inject = 1'b0;
        endcase
    end

    assign inject_by_64   = step == 6'(SLOT_U11 + 1) || step == 6'(SLOT_N11 + 1) || step == 6'(SLOT_U10 + 1) || step == 6'(SLOT_N10 + 1);
    assign inject_shifted = inject_by_64 ? (49'($signed(inject_value)) << 6) : (49'($signed(inject_value)) << 5);

    always_ff @(posedge clk) begin
        if (inject) begin
            sum_q   <= inject_shifted | 49'd1;
            carry_q <= ~49'($signed(inject_value));
        end else begin
            sum_q   <= tree_sum;
            carry_q <= tree_carry;
        end
    end

    // accumulator base, decoded a step ahead
    always_comb begin
        unique case (step + 6'd1)
            6'(SLOT_U0 + 2):      base_next = BASE_DIST;
            6'(SLOT_DUI + 2),
            6'(SLOT_DUJ + 2):     base_next = BASE_FLOOR;
            6'(SLOT_COS + 2),
            6'(SLOT_SIN + 2):     base_next = BASE_HALF;
            6'(SLOT_U01 + 2),
            6'(SLOT_U11 + 2),
            6'(SLOT_U10 + 2):     base_next = BASE_U0;
            6'(SLOT_N01 + 2),
            6'(SLOT_N11 + 2),
            6'(SLOT_N10 + 2):     base_next = BASE_N0;
            6'(SLOT_U0 + 3),
            6'(SLOT_DUI + 3),
            6'(SLOT_V0 + 3),
            6'(SLOT_DUJ + 3),
            6'(SLOT_N0 + 3),
            6'(SLOT_DVJ + 3),
            6'(SLOT_DVI + 3),
            6'(SLOT_DNJ + 3),
            6'(SLOT_DNI + 3),
            6'(SLOT_U11 + 3),
            6'(SLOT_N11 + 3),
            6'(SLOT_COS + 3),
            6'(SLOT_SIN + 3):     base_next = BASE_ACC;
            default:              base_next = BASE_ZERO;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            base_select <= BASE_ZERO;
        end else begin
            base_select <= running ? base_next : BASE_ZERO;
        end
    end

    always_comb begin
        unique case (base_select)
            BASE_ACC:             base = acc;
            BASE_DIST:            base = {3'd0, cfg_src_dist, 22'h3FFFFF};
            BASE_FLOOR:           base = 49'h3FFFFF;
            BASE_HALF:            base = 49'h200000;
            BASE_U0:              base = 49'($signed(coef_u0));
            BASE_N0:              base = 49'($signed(coef_n0));
            default:              base = '0;
        endcase
    end

    always_ff @(posedge clk) begin
        acc <= base + sum_q + carry_q;
    end

    // ==========================================================================
    // Coefficients
    // ==========================================================================

    always_ff @(posedge clk) begin
        if (running) begin
            if (step == 6'(SLOT_U0 + 4)) begin
                coef_u0 <= 32'(acc_length);
            end
            if (step == 6'(SLOT_DUI + 4)) begin
                coef_dui <= 32'(acc_length);
            end
            if (step == 6'(SLOT_DUJ + 4)) begin
                coef_duj <= 32'(acc_length);
            end
            if (step == 6'(SLOT_N0 + 4)) begin
                coef_n0 <= acc[47:16];
            end
            if (step == 6'(SLOT_DNI + 4)) begin
                coef_dni <= acc[47:16];
            end
            if (step == 6'(SLOT_DNJ + 4)) begin
                coef_dnj <= acc[47:16];
            end
        end
    end

    // ==========================================================================
    // Corners and dividers
    // ==========================================================================

    // corner k: 0 = (0, 0), 1 = (63, 0), 2 = (0, 31), 3 = (63, 31)
    assign load_u[0] = running && step == 6'(STEP_LOAD_00);
    assign load_u[1] = running && step == 6'(SLOT_U10 + 3);
    assign load_u[2] = running && step == 6'(SLOT_U01 + 3);
    assign load_u[3] = running && step == 6'(SLOT_U11 + 4);
    assign load_n[0] = load_u[0];
    assign load_n[1] = running && step == 6'(SLOT_N10 + 3);
    assign load_n[2] = running && step == 6'(SLOT_N01 + 3);
    assign load_n[3] = running && step == 6'(SLOT_N11 + 4);

    // range flags, N >= 2^24 always clamps since U < 2^24
    always_ff @(posedge clk) begin
        if (load_u[0]) begin
            corner_used[0]     <= coef_u0[31:24] == 8'd0 && coef_u0[23];
            corner_negative[0] <= coef_n0[31];
            corner_beyond[0]   <= !coef_n0[31] && coef_n0[30:24] != 7'd0;
        end
        for (int k = 1; k < 4; k++) begin
            if (load_u[k]) begin
                corner_used[k] <= acc[31:24] == 8'd0 && acc[23];
            end
            if (load_n[k]) begin
                corner_negative[k] <= acc[31];
                corner_beyond[k]   <= !acc[31] && acc[30:24] != 7'd0;
            end
        end
    end

    // Divider 0 takes corners (0, 0) and (63, 31), divider 1 corners (0, 31)
    // and (63, 0). Controls are decoded a step ahead.
    always_comb begin
        logic [5:0] next;

        next = step + 6'd1;
        step_next[0]  = (next >= 6'(STEP_FIRST_00) && next < 6'(STEP_FOLD_00)) || (next >= 6'(STEP_FIRST_11) && next < 6'(STEP_FOLD_11));
        step_next[1]  = (next >= 6'(STEP_FIRST_01) && next < 6'(STEP_FOLD_01)) || (next >= 6'(STEP_FIRST_10) && next < 6'(STEP_FOLD_10));
        shift_next[0] = next != 6'(STEP_FIRST_00) && next != 6'(STEP_FIRST_11);
        shift_next[1] = next != 6'(STEP_FIRST_01) && next != 6'(STEP_FIRST_10);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divide_step  <= '0;
            divide_shift <= '0;
        end else begin
            divide_step  <= running ? step_next : 2'd0;
            divide_shift <= shift_next;
        end
    end

    assign divider_load_n[0] = load_n[0] || load_n[3];
    assign divider_load_u[0] = load_u[0] || load_u[3];
    assign divider_load_n[1] = load_n[2] || load_n[1];
    assign divider_load_u[1] = load_u[2] || load_u[1];
    assign divider_n[0]      = load_n[0] ? {1'b0, coef_n0[23:0]} : {1'b0, acc[23:0]};
    assign divider_u[0]      = load_u[0] ? {1'b0, coef_u0[23:0]} : {1'b0, acc[23:0]};
    assign divider_n[1]      = {1'b0, acc[23:0]};
    assign divider_u[1]      = {1'b0, acc[23:0]};

    for (genvar k = 0; k < 2; k++) begin : g_divider
        serial_divider #(
            .WIDTH         (25),
            .QUOTIENT_BITS (10)
        ) u_divider (
            .clk              (clk),
            .load_numerator   (divider_load_n[k]),
            .load_denominator (divider_load_u[k]),
            .numerator        (divider_n[k]),
            .denominator      (divider_u[k]),
            .subtract         (1'b0),
            .swap             (1'b0),
            .minuend          ('0),
            .step             (divide_step[k]),
            .shift            (divide_shift[k]),
            .quotient         (quotient[k])
        );
    end

    // ==========================================================================
    // Window
    // ==========================================================================

    // each corner folds into the extremes as its division ends
    always_comb begin
        unique case (step)
            6'(STEP_FOLD_00):     fold_corner = 2'd0;
            6'(STEP_FOLD_10):     fold_corner = 2'd1;
            6'(STEP_FOLD_01):     fold_corner = 2'd2;
            default:              fold_corner = 2'd3;
        endcase

        fold = running && (step == 6'(STEP_FOLD_00) || step == 6'(STEP_FOLD_11) || step == 6'(STEP_FOLD_01) || step == 6'(STEP_FOLD_10));
        fold_quotient = (fold_corner == 2'd1 || fold_corner == 2'd2) ? quotient[1] : quotient[0];

        // corner coordinate >> 8, -2 to 512; -2 empties a window below channel 0
        if (corner_negative[fold_corner]) begin
            coordinate = -11'sd2;
        end else if (corner_beyond[fold_corner] || fold_quotient[9]) begin
            coordinate = 11'sd512;
        end else begin
            coordinate = 11'($unsigned(fold_quotient[8:0]));
        end
    end

    always_ff @(posedge clk) begin
        if (running && step == 6'd0) begin
            low_q      <= 11'sd512;
            high_q     <= -11'sd2;
            any_used_q <= 1'b0;
        end else if (fold && corner_used[fold_corner]) begin
            if (coordinate < low_q) begin
                low_q <= coordinate;
            end
            if (coordinate > high_q) begin
                high_q <= coordinate;
            end
            any_used_q <= 1'b1;
        end
    end

    // one word of margin each side, then the 128-word clip
    assign bound_w0   = (low_q <= 11'sd0) ? 11'sd0 : low_q - 11'sd1;
    assign bound_w1   = (high_q >= 11'sd509) ? 11'sd510 : high_q + 11'sd1;
    assign empty_next = !any_used_q || bound_w0 > bound_w1;
    assign clip_next  = !empty_next && bound_w1 - bound_w0 > 11'sd127;
    assign w0_next    = any_used_q ? bound_w0[8:0] : 9'd0;
    assign w1_next    = clip_next ? bound_w0[8:0] + 9'd127 : bound_w1[8:0];

    // request channels
    assign first_channel = (w0_q < 9'd15) ? 9'd0 : w0_q - 9'd15;
    assign last_channel  = (w1_q > 9'd495) ? 10'd511 : 10'(w1_q) + 10'd16;

    always_ff @(posedge clk) begin
        if (running && step == 6'(STEP_BOUNDS)) begin
            w0_q    <= w0_next;
            w1_q    <= w1_next;
            empty_q <= empty_next;
            clip_q  <= clip_next;
        end
        if (running && step == 6'(STEP_REQUEST)) begin
            prep_w0            <= w0_q;
            prep_words         <= empty_q ? 8'd0 : 8'(w1_q - w0_q + 9'd1);
            prep_first_channel <= first_channel;
            prep_count         <= 8'(last_channel - 10'(first_channel) + 10'd1);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clipped_q <= 1'b0;
        end else begin
            clipped_q <= running && step == 6'(STEP_REQUEST) && clip_q;
        end
    end

    assign window_clipped = clipped_q;

    // ==========================================================================
    // Request and fill
    // ==========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_valid    <= 1'b0;
            window_ready <= 1'b0;
        end else begin
            // an empty window is ready without a request
            if (running && step == 6'(STEP_REQUEST)) begin
                win_valid    <= !empty_q;
                window_ready <= empty_q;
            end else begin
                if (win_valid && win_ready) begin
                    win_valid <= 1'b0;
                end
                if (fill_done) begin
                    window_ready <= 1'b1;
                end else if (begin_view) begin
                    window_ready <= 1'b0;
                end
            end
        end
    end

    assign req_start  = win_valid && win_ready;
    assign fill_start = win_valid && win_ready;
    assign win_view   = prep_view;
    assign win_first  = prep_first_channel;
    assign win_count  = prep_count;
    assign req_view   = prep_view;
    assign req_first  = prep_first_channel;
    assign req_count  = prep_count;
    assign fill_half  = prep_half;
    assign fill_w0    = prep_w0;
    assign fill_words = prep_words;
    assign fill_first = prep_first_channel;
    assign fill_count = prep_count;

    // ==========================================================================
    // Slot issue
    // ==========================================================================

    // Lines granted for the tile whose first view is issuing. The fitter's
    // count still belongs to the previous tile until the cycle after
    // fit_start. At the full rate that view issues its first slot together
    // with fit_start, the cycle in which the fitter grants line 0.
    always_comb begin
        if (handoff_pending) begin
            granted = (hand_off && LINE_ZERO_AT_START) ? 6'd1 : 6'd0;
        end else if (fit_start) begin
            granted = LINE_ZERO_AT_START ? 6'd1 : 6'd0;
        end else begin
            granted = fit_granted;
        end
    end

    assign hand_off   = handoff_pending && fit_ready;
    assign gate_line  = (gate_pixel > 12'd2047) ? 5'd31 : gate_pixel[10:6];
    assign slot_open  = !active_gated || granted > {1'b0, gate_line};
    assign issue_slot = slots_left != '0 && lead_wait == '0 && slot_open;
    assign last_slot  = issue_slot && slots_left == SLOT_BITS'(1);

    // The next view starts in the cycle its predecessor issues its last slot,
    // so that view_start and that slot_issue share a cycle.
    assign begin_view = prep_state == PREP_READY && window_ready && (slots_left == '0 || last_slot);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slots_left      <= '0;
            gate_pixel      <= '0;
            lead_wait       <= '0;
            slot_issue      <= 1'b0;
            view_start      <= 1'b0;
            active_gated    <= 1'b0;
            active_last     <= 1'b0;
            active_half     <= 1'b0;
            active_tile     <= '0;
            active_view     <= '0;
            view_after_tile <= 1'b0;
            handoff_pending <= 1'b0;
            fit_start       <= 1'b0;
            fit_tile        <= '0;
        end else begin
            slot_issue      <= issue_slot;
            view_start      <= begin_view;
            view_after_tile <= issue_slot && active_gated;

            if (begin_view) begin
                slots_left   <= SLOT_BITS'(SLOTS);
                gate_pixel   <= 12'(LANES - 1);
                lead_wait    <= LEAD_BITS'(VIEW_START_LEAD - 1);
                active_gated <= prep_gated;
                active_last  <= prep_last;
                active_half  <= prep_half;
                active_tile  <= prep_tile;
                active_view  <= prep_view;
            end else if (issue_slot) begin
                slots_left <= slots_left - 1'b1;
                gate_pixel <= gate_pixel + 12'(LANES);
            end else if (lead_wait != '0) begin
                lead_wait <= lead_wait - 1'b1;
            end

            // Hand the tile to the fitter the cycle after its last slot. The
            // next tile's view may start before fit_ready allows the hand-off.
            if (last_slot && active_last) begin
                handoff_pending <= 1'b1;
                fit_tile        <= active_tile;
            end else if (hand_off) begin
                handoff_pending <= 1'b0;
            end

            fit_start <= hand_off;
        end
    end

    // ==========================================================================
    // Status
    // ==========================================================================

    assign seq_busy             = prep_state != PREP_WAIT || slots_left != '0 || slot_issue || handoff_pending || fit_start;
    assign status_wait_geometry = prep_state == PREP_WAIT && cfg_enable && !commit_pending;
    assign status_wait_window   = prep_state == PREP_READY && !window_ready && slots_left == '0;
    assign status_tile          = active_tile;
    assign status_view          = active_view;
    assign view_first           = prep_first;
    assign view_last            = prep_last;
    assign view_half            = prep_half;
    assign view_w0              = prep_w0;
    assign view_words           = prep_words;

    // ==========================================================================
    // Assertions
    // ==========================================================================

`ifndef SYNTHESIS
    longint       cycle;
    longint       half_read_until [0:1];
    int           slot_index;
    logic         check_grant;
    int           check_line;
    logic [143:0] geometry_of_tile;
    logic [143:0] geometry_now;

    assign geometry_now = {origin_x, origin_y, step_i_x, step_i_y, step_j_x, step_j_y};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle           <= 0;
            half_read_until <= '{default: -1};
            slot_index      <= 0;
            check_grant     <= 1'b0;
            check_line      <= 0;
        end else begin
            cycle <= cycle + 1;

            // a fill never targets a half that the lanes still read
            if (slot_issue) begin
                half_read_until[active_half] <= cycle + longint'(WINDOW_READ_DONE);
            end
            if (fill_start) begin
                assert (!(slots_left != '0 && active_half == fill_half))
                    else $error("sequencer: fill of half %0d while the lanes read it", fill_half);
                assert (cycle > half_read_until[fill_half])
                    else $error("sequencer: fill of half %0d before the lanes' reads are done", fill_half);
            end

            // slots per view, where a slot in the view_start cycle ends the
            // view before
            if (slot_issue) begin
                assert (slot_index < SLOTS)
                    else $error("sequencer: slot %0d of a view", slot_index);
            end
            if (view_start) begin
                assert (slot_index + int'(slot_issue) == 0 || slot_index + int'(slot_issue) == SLOTS)
                    else $error("sequencer: view issued %0d slots", slot_index + int'(slot_issue));
                slot_index <= 0;
            end else if (slot_issue) begin
                slot_index <= slot_index + 1;
            end

            // a slot of a first view after a tile follows the grant of its line
            check_grant <= slot_issue && view_after_tile;
            if (slot_issue && view_after_tile) begin
                check_line <= (LANES * slot_index + LANES - 1 > 2047 ? 2047 : LANES * slot_index + LANES - 1) / 64;
            end
            if (check_grant) begin
                assert (int'(fit_granted) > check_line)
                    else $error("sequencer: slot of line %0d issued with %0d lines granted", check_line, fit_granted);
            end

            // the geometry of a tile's first request serves all its views
            if (running && step == 6'(STEP_REQUEST) && prep_first) begin
                geometry_of_tile <= geometry_now;
            end
            if (running && step == 6'(SLOT_U0) && !prep_first) begin
                assert (geometry_now == geometry_of_tile)
                    else $error("sequencer: geometry changed within tile %0d", prep_tile);
            end
        end
    end
`endif

endmodule
