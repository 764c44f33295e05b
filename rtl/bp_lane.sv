// ==============================================================================
// bp_lane.sv: backprojection lane arithmetic
// ==============================================================================

module bp_lane
    import fanbeam_pkg::*;
#(
    parameter int LANE  = 0,
    parameter int LANES = 2
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic               view_start,
    input  logic               view_first,
    input  logic               view_last,
    input  logic               view_half,
    input  logic [8:0]         view_w0,
    input  logic [7:0]         view_words,
    input  logic signed [31:0] coef_u0,
    input  logic signed [31:0] coef_dui,
    input  logic signed [31:0] coef_duj,
    input  logic signed [31:0] coef_n0,
    input  logic signed [31:0] coef_dni,
    input  logic signed [31:0] coef_dnj,
    input  logic               slot_issue,

    input  logic               fill_wr_en,
    input  logic [7:0]         fill_wr_addr,
    input  logic [31:0]        fill_wr_data,

    output logic               upd_valid,
    output logic [1:0]         upd_bank,
    output logic [8:0]         upd_word,
    output logic [4:0]         upd_line,
    output logic signed [31:0] upd_value,
    output logic               upd_first,
    output logic               upd_last
);

    // --------------------------------------------------------------------------
    // Carry-save helpers
    // --------------------------------------------------------------------------

    // Rows left after a number of 3:2 levels
    function automatic int rows_after(int rows, int levels);
        int count;
        count = rows;
        for (int level = 0; level < levels; level++) begin
            count = count - count / 3;
        end
        return count;
    endfunction

    function automatic int levels_for(int rows);
        int levels;
        levels = 0;
        while (rows_after(rows, levels) > 2) begin
            levels++;
        end
        return levels;
    endfunction

    // Each Booth row carries its sign as an inverted bit at its top, and this
    // constant, added once, turns those bits back into sign extensions.
    function automatic logic [63:0] sign_fix(int frame, int first, int rows);
        logic [63:0] total;
        total = '0;
        for (int row = 0; row < rows; row++) begin
            if (first + 2 * row < frame) begin
                total = total + (64'd1 << (first + 2 * row));
            end
        end
        return (~total + 64'd1) & ((64'd1 << frame) - 64'd1);
    endfunction

    localparam logic [33:0] RECIP_FIX   = 34'(sign_fix(34, 15, 6));
    localparam logic [48:0] COORD_FIX   = 49'(sign_fix(49, 25, 13));
    localparam logic [24:0] INTERP_FIX  = 25'(sign_fix(25, 16, 5) + sign_fix(25, 23, 1));
    localparam logic [32:0] PRODUCT_FIX = 33'(sign_fix(33, 17, 9));

    // --------------------------------------------------------------------------
    // Clock gate
    // --------------------------------------------------------------------------

    logic                        gated_clk;
    logic                        gate_enable;
    logic [LANE_VALUE_DELAY-1:0] slot_valid;
    logic [7:0]                  first_slot;
    logic                        window_write_q;

    // The pulses from the sequencer and the filter open the gate in the cycle
    // they arrive. The slot pipeline keeps it open until the last value loads.
    assign gate_enable = view_start | slot_issue | fill_wr_en | window_write_q | (|slot_valid);

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (gate_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // --------------------------------------------------------------------------
    // View registers
    // --------------------------------------------------------------------------

    logic               view_first_q;
    logic               view_last_q;
    logic               view_half_q;
    logic [7:0]         view_words_q;
    logic [10:0]        coord_fix_q;
    logic               first_pending;
    logic signed [31:0] u_step_pixel;
    logic signed [31:0] u_step_wrap;
    logic signed [31:0] n_step_pixel;
    logic signed [31:0] n_step_wrap;

    // A line change adds dUj - 64 dUi on top of the pixel step LANES dUi. The
    // window origin enters the coordinate sum as -w0 * 2^38, folded into the
    // top of its constant row.
    //
    // view_start may come with the old view's last slot_issue. Each stage
    // therefore keeps its own copy of the view values and loads it when the
    // new view's first slot reaches that stage (first_slot), so the old view's
    // slots still in the pipeline keep theirs.
    always_ff @(posedge gated_clk) begin
        if (view_start) begin
            view_first_q <= view_first;
            view_last_q  <= view_last;
            view_half_q  <= view_half;
            view_words_q <= view_words;
            coord_fix_q  <= COORD_FIX[48:38] - {2'b00, view_w0};
            u_step_pixel <= coef_dui * LANES;
            u_step_wrap  <= coef_duj - (coef_dui <<< 6);
            n_step_pixel <= coef_dni * LANES;
            n_step_wrap  <= coef_dnj - (coef_dni <<< 6);
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_pending <= 1'b0;
        end else if (view_start) begin
            first_pending <= 1'b1;
        end else if (slot_issue) begin
            first_pending <= 1'b0;
        end
    end

    // --------------------------------------------------------------------------
    // Pixel stepping
    // --------------------------------------------------------------------------

    logic [5:0]         column;
    logic               line_end;
    logic               line_wrap;
    logic signed [31:0] u_acc;
    logic signed [31:0] u_base;
    logic signed [31:0] u_inc;
    logic signed [31:0] u_wrap;
    logic signed [31:0] n_acc;
    logic signed [31:0] n_base;
    logic signed [31:0] n_inc;
    logic signed [31:0] n_wrap;

    // u_acc and n_acc hold the pixel of the next slot. A slot issued in the
    // view_start cycle is the last of the old view and takes its pixel from
    // them at the same edge at which the adder loads the new view's first
    // pixel, so the line step must stay out of that sum.
    assign line_end  = (column >= 6'(64 - LANES));
    assign line_wrap = slot_issue & line_end & ~view_start;
    assign u_base    = view_start ? coef_u0 : u_acc;
    assign u_inc     = view_start ? coef_dui * LANE : u_step_pixel;
    assign u_wrap    = line_wrap ? u_step_wrap : 32'sd0;
    assign n_base    = view_start ? coef_n0 : n_acc;
    assign n_inc     = view_start ? coef_dni * LANE : n_step_pixel;
    assign n_wrap    = line_wrap ? n_step_wrap : 32'sd0;

    always_ff @(posedge gated_clk) begin
        if (view_start) begin
            column <= 6'(LANE);
        end else if (slot_issue) begin
            column <= column + 6'(LANES);
        end
    end

    always_ff @(posedge gated_clk) begin
        if (view_start | slot_issue) begin
            u_acc <= u_base + u_inc + u_wrap;
            n_acc <= n_base + n_inc + n_wrap;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= '0;
            first_slot <= '0;
        end else begin
            slot_valid <= {slot_valid[LANE_VALUE_DELAY-2:0], slot_issue};
            first_slot <= {first_slot[6:0], slot_issue & first_pending};
        end
    end

    // --------------------------------------------------------------------------
    // Stage 0: range and seed
    // --------------------------------------------------------------------------

    logic [10:0] seed;
    logic [23:0] u_q0;
    logic [23:0] n_q0;
    logic        in_range_q0;
    logic [10:0] seed_q0;

    seed_table u_seed_table (
        .index (u_acc[22:14]),
        .seed  (seed)
    );

    always_ff @(posedge gated_clk) begin
        u_q0        <= u_acc[23:0];
        n_q0        <= n_acc[23:0];
        in_range_q0 <= (u_acc[31:23] == 9'd1) & (n_acc[31:24] == 8'd0);
        seed_q0     <= seed;
    end

    // --------------------------------------------------------------------------
    // Stage 1: Newton residual
    // --------------------------------------------------------------------------

    // U * S lies within 2^25 of 2^34, so 26 bits of -U * S give the residual
    // 2^34 - U * S exactly. Negated seed digits form -U * S directly.
    localparam int RESIDUAL_ROWS   = 7;
    localparam int RESIDUAL_LEVELS = levels_for(RESIDUAL_ROWS);

    logic [12:0] seed_pad_q0;
    logic [5:0]  residual_one;
    logic [5:0]  residual_two;
    logic [5:0]  residual_neg;
    logic [24:0] residual_select [6];
    logic [25:0] residual_row [RESIDUAL_ROWS];
    logic [25:0] residual_fix;
    logic [14:0] residual_q1;
    logic [23:0] n_q1;
    logic        in_range_q1;
    logic [10:0] seed_q1;

    assign seed_pad_q0 = {1'b0, seed_q0, 1'b0};

    for (genvar k = 0; k < 6; k++) begin : g_residual_row
        assign residual_one[k]     = seed_pad_q0[2*k+1] ^ seed_pad_q0[2*k];
        assign residual_two[k]     = (seed_pad_q0[2*k+2] & ~seed_pad_q0[2*k+1] & ~seed_pad_q0[2*k]) | (~seed_pad_q0[2*k+2] & seed_pad_q0[2*k+1] & seed_pad_q0[2*k]);
        assign residual_neg[k]     = ~seed_pad_q0[2*k+2];
        assign residual_select[k]  = ({25{residual_one[k]}} & {1'b0, u_q0}) | ({25{residual_two[k]}} & {u_q0, 1'b0});
        assign residual_row[k]     = {residual_neg[k], residual_select[k] ^ {25{residual_neg[k]}}} << (2 * k);
        assign residual_fix[2*k]   = residual_neg[k];
        assign residual_fix[2*k+1] = 1'b0;
    end

    assign residual_fix[25:12]           = '0;
    assign residual_row[RESIDUAL_ROWS-1] = residual_fix;

    for (genvar level = 0; level <= RESIDUAL_LEVELS; level++) begin : g_residual_tree
        localparam int COUNT = rows_after(RESIDUAL_ROWS, level);
        logic [25:0] part [COUNT];
        if (level == 0) begin : g_leaf
            assign part = residual_row;
        end else begin : g_node
            localparam int INPUTS = rows_after(RESIDUAL_ROWS, level - 1);
            for (genvar g = 0; g < INPUTS / 3; g++) begin : g_adder
                assign part[2*g]   = g_residual_tree[level-1].part[3*g] ^ g_residual_tree[level-1].part[3*g+1] ^ g_residual_tree[level-1].part[3*g+2];
                assign part[2*g+1] = ((g_residual_tree[level-1].part[3*g] & g_residual_tree[level-1].part[3*g+1]) | (g_residual_tree[level-1].part[3*g] & g_residual_tree[level-1].part[3*g+2]) | (g_residual_tree[level-1].part[3*g+1] & g_residual_tree[level-1].part[3*g+2])) << 1;
            end
            for (genvar r = 3 * (INPUTS / 3); r < INPUTS; r++) begin : g_pass
                assign part[r-INPUTS/3] = g_residual_tree[level-1].part[r];
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        residual_q1  <= 15'((g_residual_tree[RESIDUAL_LEVELS].part[0] + g_residual_tree[RESIDUAL_LEVELS].part[1]) >> 11);
        n_q1        <= n_q0;
        in_range_q1 <= in_range_q0;
        seed_q1     <= seed_q0;
    end

    // --------------------------------------------------------------------------
    // Stage 2: reciprocal
    // --------------------------------------------------------------------------

    // Y = (S * 2^23 + S * d) >> 10 on a 34-bit frame. S * 2^23 fills the empty
    // top of the first Booth row.
    localparam int RECIP_ROWS   = 7;
    localparam int RECIP_LEVELS = levels_for(RECIP_ROWS);

    logic [12:0] seed_pad_q1;
    logic [5:0]  recip_one;
    logic [5:0]  recip_two;
    logic [5:0]  recip_neg;
    logic [15:0] recip_select [6];
    logic [15:0] recip_pp [6];
    logic [33:0] recip_row [RECIP_ROWS];
    logic [33:0] recip_fix;
    logic [26:0] n_pad;
    logic [12:0] n_one;
    logic [12:0] n_two;
    logic [12:0] n_neg;
    logic [23:0] recip_y_q2;
    logic        in_range_q2;
    logic [12:0] n_one_q2;
    logic [12:0] n_two_q2;
    logic [12:0] n_neg_q2;

    assign seed_pad_q1 = {1'b0, seed_q1, 1'b0};

    for (genvar k = 0; k < 6; k++) begin : g_recip_row
        assign recip_one[k]     = seed_pad_q1[2*k+1] ^ seed_pad_q1[2*k];
        assign recip_two[k]     = (seed_pad_q1[2*k+2] & ~seed_pad_q1[2*k+1] & ~seed_pad_q1[2*k]) | (~seed_pad_q1[2*k+2] & seed_pad_q1[2*k+1] & seed_pad_q1[2*k]);
        assign recip_neg[k]     = seed_pad_q1[2*k+2];
        assign recip_select[k]  = ({16{recip_one[k]}} & {residual_q1[14], residual_q1}) | ({16{recip_two[k]}} & {residual_q1, 1'b0});
        assign recip_pp[k]      = recip_select[k] ^ {16{recip_neg[k]}};
        assign recip_fix[2*k]   = recip_neg[k];
        assign recip_fix[2*k+1] = RECIP_FIX[2*k+1];
        if (k == 0) begin : g_seed
            assign recip_row[k] = {seed_q1, 7'd0, ~recip_pp[k][15], recip_pp[k][14:0]};
        end else begin : g_plain
            assign recip_row[k] = 34'({~recip_pp[k][15], recip_pp[k][14:0]}) << (2 * k);
        end
    end

    assign recip_fix[33:12]        = RECIP_FIX[33:12];
    assign recip_row[RECIP_ROWS-1] = recip_fix;

    for (genvar level = 0; level <= RECIP_LEVELS; level++) begin : g_recip_tree
        localparam int COUNT = rows_after(RECIP_ROWS, level);
        logic [33:0] part [COUNT];
        if (level == 0) begin : g_leaf
            assign part = recip_row;
        end else begin : g_node
            localparam int INPUTS = rows_after(RECIP_ROWS, level - 1);
            for (genvar g = 0; g < INPUTS / 3; g++) begin : g_adder
                assign part[2*g]   = g_recip_tree[level-1].part[3*g] ^ g_recip_tree[level-1].part[3*g+1] ^ g_recip_tree[level-1].part[3*g+2];
                assign part[2*g+1] = ((g_recip_tree[level-1].part[3*g] & g_recip_tree[level-1].part[3*g+1]) | (g_recip_tree[level-1].part[3*g] & g_recip_tree[level-1].part[3*g+2]) | (g_recip_tree[level-1].part[3*g+1] & g_recip_tree[level-1].part[3*g+2])) << 1;
            end
            for (genvar r = 3 * (INPUTS / 3); r < INPUTS; r++) begin : g_pass
                assign part[r-INPUTS/3] = g_recip_tree[level-1].part[r];
            end
        end
    end

    // Booth digits of N for the coordinate
    assign n_pad = {2'b00, n_q1, 1'b0};

    for (genvar k = 0; k < 13; k++) begin : g_n_digit
        assign n_one[k] = n_pad[2*k+1] ^ n_pad[2*k];
        assign n_two[k] = (n_pad[2*k+2] & ~n_pad[2*k+1] & ~n_pad[2*k]) | (~n_pad[2*k+2] & n_pad[2*k+1] & n_pad[2*k]);
        assign n_neg[k] = n_pad[2*k+2];
    end

    always_ff @(posedge gated_clk) begin
        recip_y_q2  <= 24'((g_recip_tree[RECIP_LEVELS].part[0] + g_recip_tree[RECIP_LEVELS].part[1]) >> 10);
        in_range_q2 <= in_range_q1;
        n_one_q2    <= n_one;
        n_two_q2    <= n_two;
        n_neg_q2    <= n_neg;
    end

    // --------------------------------------------------------------------------
    // Stage 3: coordinate and weight products
    // --------------------------------------------------------------------------

    localparam int COORD_ROWS    = 14;
    localparam int COORD_LEVELS  = levels_for(COORD_ROWS);
    localparam int SQUARE_ROWS   = 13;
    localparam int SQUARE_LEVELS = levels_for(SQUARE_ROWS);

    logic [10:0] coord_fix_stage;
    logic [24:0] coord_select [13];
    logic [48:0] coord_row [COORD_ROWS];
    logic [48:0] coord_fix;
    logic [47:0] square_pair [23];
    logic [47:0] square_row [SQUARE_ROWS];
    logic [47:0] square_diagonal;
    logic [48:0] coord_sum_q3;
    logic [48:0] coord_carry_q3;
    logic [47:0] square_sum_q3;
    logic [47:0] square_carry_q3;
    logic        in_range_q3;

    always_ff @(posedge gated_clk) begin
        if (first_slot[1]) begin
            coord_fix_stage <= coord_fix_q;
        end
    end

    // N * Y - w0 * 2^38: bits [48:38] are m and bits [37:30] the fraction t
    for (genvar k = 0; k < 13; k++) begin : g_coord_row
        assign coord_select[k]  = ({25{n_one_q2[k]}} & {1'b0, recip_y_q2}) | ({25{n_two_q2[k]}} & {recip_y_q2, 1'b0});
        assign coord_row[k]     = 49'({~n_neg_q2[k], coord_select[k] ^ {25{n_neg_q2[k]}}}) << (2 * k);
        assign coord_fix[2*k]   = n_neg_q2[k];
        assign coord_fix[2*k+1] = COORD_FIX[2*k+1];
    end

    assign coord_fix[48:26]        = {coord_fix_stage, COORD_FIX[37:26]};
    assign coord_row[COORD_ROWS-1] = coord_fix;

    for (genvar level = 0; level <= COORD_LEVELS; level++) begin : g_coord_tree
        localparam int COUNT = rows_after(COORD_ROWS, level);
        logic [48:0] part [COUNT];
        if (level == 0) begin : g_leaf
            assign part = coord_row;
        end else begin : g_node
            localparam int INPUTS = rows_after(COORD_ROWS, level - 1);
            for (genvar g = 0; g < INPUTS / 3; g++) begin : g_adder
                assign part[2*g]   = g_coord_tree[level-1].part[3*g] ^ g_coord_tree[level-1].part[3*g+1] ^ g_coord_tree[level-1].part[3*g+2];
                assign part[2*g+1] = ((g_coord_tree[level-1].part[3*g] & g_coord_tree[level-1].part[3*g+1]) | (g_coord_tree[level-1].part[3*g] & g_coord_tree[level-1].part[3*g+2]) | (g_coord_tree[level-1].part[3*g+1] & g_coord_tree[level-1].part[3*g+2])) << 1;
            end
            for (genvar r = 3 * (INPUTS / 3); r < INPUTS; r++) begin : g_pass
                assign part[r-INPUTS/3] = g_coord_tree[level-1].part[r];
            end
        end
    end

    // Y * Y: each cross product y_i y_k (i < k) appears once at column i + k + 1.
    // Row i and row i + 12 never overlap, so they share one tree input.
    for (genvar i = 0; i < 23; i++) begin : g_square_pair
        assign square_pair[i] = 48'(recip_y_q2[23:i+1] & {(23 - i){recip_y_q2[i]}}) << (2 * i + 2);
    end

    for (genvar i = 0; i < 11; i++) begin : g_square_row
        assign square_row[i] = square_pair[i] | square_pair[i+12];
    end

    for (genvar i = 0; i < 24; i++) begin : g_square_diagonal
        assign square_diagonal[2*i]   = recip_y_q2[i];
        assign square_diagonal[2*i+1] = 1'b0;
    end

    assign square_row[11] = square_pair[11];
    assign square_row[12] = square_diagonal;

    for (genvar level = 0; level <= SQUARE_LEVELS; level++) begin : g_square_tree
        localparam int COUNT = rows_after(SQUARE_ROWS, level);
        logic [47:0] part [COUNT];
        if (level == 0) begin : g_leaf
            assign part = square_row;
        end else begin : g_node
            localparam int INPUTS = rows_after(SQUARE_ROWS, level - 1);
            for (genvar g = 0; g < INPUTS / 3; g++) begin : g_adder
                assign part[2*g]   = g_square_tree[level-1].part[3*g] ^ g_square_tree[level-1].part[3*g+1] ^ g_square_tree[level-1].part[3*g+2];
                assign part[2*g+1] = ((g_square_tree[level-1].part[3*g] & g_square_tree[level-1].part[3*g+1]) | (g_square_tree[level-1].part[3*g] & g_square_tree[level-1].part[3*g+2]) | (g_square_tree[level-1].part[3*g+1] & g_square_tree[level-1].part[3*g+2])) << 1;
            end
            for (genvar r = 3 * (INPUTS / 3); r < INPUTS; r++) begin : g_pass
                assign part[r-INPUTS/3] = g_square_tree[level-1].part[r];
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        coord_sum_q3    <= g_coord_tree[COORD_LEVELS].part[0];
        coord_carry_q3  <= g_coord_tree[COORD_LEVELS].part[1];
        square_sum_q3   <= g_square_tree[SQUARE_LEVELS].part[0];
        square_carry_q3 <= g_square_tree[SQUARE_LEVELS].part[1];
        in_range_q3     <= in_range_q2;
    end

    // --------------------------------------------------------------------------
    // Stage 4: coordinate and weight
    // --------------------------------------------------------------------------

    logic [18:0] coord_total;
    logic [10:0] word_q4;
    logic [7:0]  frac_q4;
    logic [15:0] weight_q4;
    logic        in_range_q4;

    assign coord_total = 19'((coord_sum_q3 + coord_carry_q3) >> 30);

    always_ff @(posedge gated_clk) begin
        word_q4     <= coord_total[18:8];
        frac_q4     <= coord_total[7:0];
        weight_q4   <= 16'((square_sum_q3 + square_carry_q3) >> 32);
        in_range_q4 <= in_range_q3;
    end

    // --------------------------------------------------------------------------
    // Stage 5: window read
    // --------------------------------------------------------------------------

    // A word below w0 gives a negative m, which compares as 1024 or more. With
    // w0 + W at most 511, m < W also keeps c below 2^17. The macro takes the
    // read at edge 6 and the wrapper register holds the word from edge 7.
    logic        window_half_stage;
    logic [7:0]  window_words_stage;
    logic        pixel_ok;
    logic        window_read_q;
    logic [7:0]  window_read_addr_q;
    logic [15:0] weight_q5;
    logic [7:0]  frac_q5;
    logic [15:0] weight_q6;
    logic [7:0]  frac_q6;
    logic [31:0] window_data;

    always_ff @(posedge gated_clk) begin
        if (first_slot[3]) begin
            window_half_stage  <= view_half_q;
            window_words_stage <= view_words_q;
        end
    end

    assign pixel_ok = in_range_q4 & (word_q4 < {3'b000, window_words_stage});

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_read_q <= 1'b0;
        end else begin
            window_read_q <= slot_valid[4] & pixel_ok;
        end
    end

    always_ff @(posedge gated_clk) begin
        window_read_addr_q <= {window_half_stage, word_q4[6:0]};
        weight_q5          <= pixel_ok ? weight_q4 : 16'd0;
        frac_q5            <= frac_q4;
        weight_q6          <= weight_q5;
        frac_q6            <= frac_q5;
    end

    // Port A takes the filter's words one register after the broadcast.
    logic [7:0]  window_write_addr_q;
    logic [31:0] window_write_data_q;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_write_q <= 1'b0;
        end else begin
            window_write_q <= fill_wr_en;
        end
    end

    always_ff @(posedge gated_clk) begin
        window_write_addr_q <= fill_wr_addr;
        window_write_data_q <= fill_wr_data;
    end

    sram_window u_window (
        .clk    (gated_clk),
        .a_men  (window_write_q),
        .a_wen  (window_write_q),
        .a_addr (window_write_addr_q),
        .a_din  (window_write_data_q),
        .b_men  (window_read_q),
        .b_ren  (window_read_q),
        .b_addr (window_read_addr_q),
        .b_dout (window_data)
    );

    // --------------------------------------------------------------------------
    // Stage 7: fraction digits
    // --------------------------------------------------------------------------

    logic [10:0] frac_pad;
    logic [4:0]  frac_one;
    logic [4:0]  frac_two;
    logic [4:0]  frac_neg;
    logic [4:0]  frac_one_q7;
    logic [4:0]  frac_two_q7;
    logic [4:0]  frac_neg_q7;
    logic [15:0] weight_q7;

    assign frac_pad = {2'b00, frac_q6, 1'b0};

    for (genvar k = 0; k < 5; k++) begin : g_frac_digit
        assign frac_one[k] = frac_pad[2*k+1] ^ frac_pad[2*k];
        assign frac_two[k] = (frac_pad[2*k+2] & ~frac_pad[2*k+1] & ~frac_pad[2*k]) | (~frac_pad[2*k+2] & frac_pad[2*k+1] & frac_pad[2*k]);
        assign frac_neg[k] = frac_pad[2*k+2];
    end

    always_ff @(posedge gated_clk) begin
        frac_one_q7 <= frac_one;
        frac_two_q7 <= frac_two;
        frac_neg_q7 <= frac_neg;
        weight_q7   <= weight_q6;
    end

    // --------------------------------------------------------------------------
    // Stage 8: interpolation
    // --------------------------------------------------------------------------

    // val = (v * 2^8 + g * t) >> 8 on a 25-bit frame
    localparam int INTERP_ROWS   = 7;
    localparam int INTERP_LEVELS = levels_for(INTERP_ROWS);

    logic signed [15:0] sample;
    logic signed [15:0] slope;
    logic [16:0]        interp_select [5];
    logic [16:0]        interp_pp [5];
    logic [24:0]        interp_row [INTERP_ROWS];
    logic [24:0]        interp_fix;
    logic [18:0]        weight_pad;
    logic [8:0]         weight_one;
    logic [8:0]         weight_two;
    logic [8:0]         weight_neg;
    logic [16:0]        value_q8;
    logic [8:0]         weight_one_q8;
    logic [8:0]         weight_two_q8;
    logic [8:0]         weight_neg_q8;

    assign sample = window_data[31:16];
    assign slope  = window_data[15:0];

    for (genvar k = 0; k < 5; k++) begin : g_interp_row
        assign interp_select[k]  = ({17{frac_one_q7[k]}} & {slope[15], slope}) | ({17{frac_two_q7[k]}} & {slope, 1'b0});
        assign interp_pp[k]      = interp_select[k] ^ {17{frac_neg_q7[k]}};
        assign interp_row[k]     = 25'({~interp_pp[k][16], interp_pp[k][15:0]}) << (2 * k);
        assign interp_fix[2*k]   = frac_neg_q7[k];
        assign interp_fix[2*k+1] = INTERP_FIX[2*k+1];
    end

    assign interp_fix[24:10]         = INTERP_FIX[24:10];
    assign interp_row[5]             = 25'({~sample[15], sample[14:0]}) << 8;
    assign interp_row[INTERP_ROWS-1] = interp_fix;

    for (genvar level = 0; level <= INTERP_LEVELS; level++) begin : g_interp_tree
        localparam int COUNT = rows_after(INTERP_ROWS, level);
        logic [24:0] part [COUNT];
        if (level == 0) begin : g_leaf
            assign part = interp_row;
        end else begin : g_node
            localparam int INPUTS = rows_after(INTERP_ROWS, level - 1);
            for (genvar g = 0; g < INPUTS / 3; g++) begin : g_adder
                assign part[2*g]   = g_interp_tree[level-1].part[3*g] ^ g_interp_tree[level-1].part[3*g+1] ^ g_interp_tree[level-1].part[3*g+2];
                assign part[2*g+1] = ((g_interp_tree[level-1].part[3*g] & g_interp_tree[level-1].part[3*g+1]) | (g_interp_tree[level-1].part[3*g] & g_interp_tree[level-1].part[3*g+2]) | (g_interp_tree[level-1].part[3*g+1] & g_interp_tree[level-1].part[3*g+2])) << 1;
            end
            for (genvar r = 3 * (INPUTS / 3); r < INPUTS; r++) begin : g_pass
                assign part[r-INPUTS/3] = g_interp_tree[level-1].part[r];
            end
        end
    end

    // Booth digits of the weight
    assign weight_pad = {2'b00, weight_q7, 1'b0};

    for (genvar k = 0; k < 9; k++) begin : g_weight_digit
        assign weight_one[k] = weight_pad[2*k+1] ^ weight_pad[2*k];
        assign weight_two[k] = (weight_pad[2*k+2] & ~weight_pad[2*k+1] & ~weight_pad[2*k]) | (~weight_pad[2*k+2] & weight_pad[2*k+1] & weight_pad[2*k]);
        assign weight_neg[k] = weight_pad[2*k+2];
    end

    always_ff @(posedge gated_clk) begin
        value_q8      <= 17'((g_interp_tree[INTERP_LEVELS].part[0] + g_interp_tree[INTERP_LEVELS].part[1]) >> 8);
        weight_one_q8 <= weight_one;
        weight_two_q8 <= weight_two;
        weight_neg_q8 <= weight_neg;
    end

    // --------------------------------------------------------------------------
    // Stage 9: contribution product
    // --------------------------------------------------------------------------

    // val * w on a 33-bit frame; the contribution is bits [32:14]
    localparam int PRODUCT_ROWS   = 10;
    localparam int PRODUCT_LEVELS = levels_for(PRODUCT_ROWS);

    logic [17:0] product_select [9];
    logic [17:0] product_pp [9];
    logic [32:0] product_row [PRODUCT_ROWS];
    logic [32:0] product_fix;
    logic [32:0] product_sum_q9;
    logic [32:0] product_carry_q9;

    for (genvar k = 0; k < 9; k++) begin : g_product_row
        assign product_select[k]  = ({18{weight_one_q8[k]}} & {value_q8[16], value_q8}) | ({18{weight_two_q8[k]}} & {value_q8, 1'b0});
        assign product_pp[k]      = product_select[k] ^ {18{weight_neg_q8[k]}};
        assign product_row[k]     = 33'({~product_pp[k][17], product_pp[k][16:0]}) << (2 * k);
        assign product_fix[2*k]   = weight_neg_q8[k];
        assign product_fix[2*k+1] = PRODUCT_FIX[2*k+1];
    end

    assign product_fix[32:18]          = PRODUCT_FIX[32:18];
    assign product_row[PRODUCT_ROWS-1] = product_fix;

    for (genvar level = 0; level <= PRODUCT_LEVELS; level++) begin : g_product_tree
        localparam int COUNT = rows_after(PRODUCT_ROWS, level);
        logic [32:0] part [COUNT];
        if (level == 0) begin : g_leaf
            assign part = product_row;
        end else begin : g_node
            localparam int INPUTS = rows_after(PRODUCT_ROWS, level - 1);
            for (genvar g = 0; g < INPUTS / 3; g++) begin : g_adder
                assign part[2*g]   = g_product_tree[level-1].part[3*g] ^ g_product_tree[level-1].part[3*g+1] ^ g_product_tree[level-1].part[3*g+2];
                assign part[2*g+1] = ((g_product_tree[level-1].part[3*g] & g_product_tree[level-1].part[3*g+1]) | (g_product_tree[level-1].part[3*g] & g_product_tree[level-1].part[3*g+2]) | (g_product_tree[level-1].part[3*g+1] & g_product_tree[level-1].part[3*g+2])) << 1;
            end
            for (genvar r = 3 * (INPUTS / 3); r < INPUTS; r++) begin : g_pass
                assign part[r-INPUTS/3] = g_product_tree[level-1].part[r];
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        product_sum_q9   <= g_product_tree[PRODUCT_LEVELS].part[0];
        product_carry_q9 <= g_product_tree[PRODUCT_LEVELS].part[1];
    end

    // --------------------------------------------------------------------------
    // Stage 10: contribution
    // --------------------------------------------------------------------------

    logic signed [18:0] contribution_q10;

    always_ff @(posedge gated_clk) begin
        contribution_q10 <= 19'((product_sum_q9 + product_carry_q9) >> 14);
    end

    assign upd_value = 32'(contribution_q10);

    // --------------------------------------------------------------------------
    // Update address
    // --------------------------------------------------------------------------

    // pixel_q counts q = LANES n + LANE, so its bits [10:2] are the bank word
    // 16 j + i / 4 and bit 11 marks the slot past pixel 2,047.
    logic [11:0] pixel_q;
    logic [11:0] pixel_next;

    assign pixel_next = first_slot[7] ? 12'(LANE) : pixel_q + 12'(LANES);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_q   <= '0;
            upd_valid <= 1'b0;
        end else begin
            if (slot_valid[7]) begin
                pixel_q <= pixel_next;
            end
            upd_valid <= slot_valid[7] & ~pixel_next[11];
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            upd_first <= 1'b0;
            upd_last  <= 1'b0;
        end else if (first_slot[7]) begin
            upd_first <= view_first_q;
            upd_last  <= view_last_q;
        end
    end

    assign upd_bank = pixel_q[1:0];
    assign upd_word = pixel_q[10:2];
    assign upd_line = pixel_q[10:6];

    // --------------------------------------------------------------------------
    // Assertions
    // --------------------------------------------------------------------------

`ifndef SYNTHESIS
    localparam int SLOTS = (2048 + LANES - 1) / LANES;

    int slot_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_count <= 0;
        end else if (view_start) begin
            slot_count <= 0;
        end else if (slot_issue) begin
            slot_count <= slot_count + 1;
        end
    end

    // A slot in the view_start cycle must be the last one of the old view.
    view_start_after_last: assert property (@(posedge clk) disable iff (!rst_n) view_start |-> slot_count + int'(slot_issue) inside {0, SLOTS})
        else $error("view_start after %0d slots of the old view", slot_count + int'(slot_issue));

    slots_per_view: assert property (@(posedge clk) disable iff (!rst_n) slot_issue |-> slot_count < SLOTS)
        else $error("more than %0d slots in a view", SLOTS);
`endif

    window_bounds: assert property (@(posedge clk) disable iff (!rst_n) view_start && view_words != 8'd0 |-> view_words <= 8'd128 && {1'b0, view_w0} + {2'b00, view_words} <= 10'd511)
        else $error("window of %0d words at %0d passes channel 510", view_words, view_w0);

    update_latency: assert property (@(posedge clk) disable iff (!rst_n) $past(slot_issue, LANE_UPDATE_DELAY + 1) |-> upd_valid || pixel_q[11])
        else $error("slot update missing %0d cycles after issue", LANE_UPDATE_DELAY + 1);

endmodule
