// ==============================================================================
// edge_fitter.sv: wall crossings, fractions and record buffer
// ==============================================================================

module edge_fitter
    import fanbeam_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // tile hand-off and line grants
    input  logic         fit_start,
    input  logic [7:0]   fit_tile,
    output logic         fit_ready,
    output logic [5:0]   fit_granted,
    output logic         fit_idle,

    // bank reads through port A
    output logic         fit_rd_en,
    output logic [8:0]   fit_rd_word,
    input  logic [127:0] fit_rd_data,

    // line maxima
    output logic [4:0]   max_line,
    input  logic [31:0]  max_value,

    // read progress
    output logic [5:0]   fit_progress_line,
    output logic [4:0]   fit_progress_word,

    // records
    output logic         res_valid,
    input  logic         res_ready,
    output logic [63:0]  res_data,
    output logic         record_sent
);

    // ==========================================================================
    // Constants
    // ==========================================================================

    // A line granted in cycle g is read from cycle g + FIT_GRANT_LEAD, and
    // its word m reaches the macro at edge g + FIT_GRANT_LEAD + m + 1. The
    // lanes issue the line's first slot no earlier than cycle g and write
    // pixel 4m no earlier than edge g + BANK_WRITE_LAND + 4m / LANES, which
    // is at least g + BANK_WRITE_LAND + m. Every read lands first when
    // FIT_GRANT_LEAD <= BANK_WRITE_LAND - 2.
    localparam int FIT_GRANT_LEAD   = BANK_WRITE_LAND - 2;

    // Port A is free from BANK_READ_DONE cycles after the last accumulating
    // slot, BANK_READ_DONE - 1 after fit_start at the earliest.
    localparam int READ_FREE        = BANK_READ_DONE - 1;
    localparam int FIRST_GRANT_WAIT = (READ_FREE > FIT_GRANT_LEAD) ? READ_FREE - FIT_GRANT_LEAD : 0;
    localparam int WAIT_LOAD        = (FIRST_GRANT_WAIT > 0) ? FIRST_GRANT_WAIT - 1 : 0;
    localparam int WAIT_BITS        = $clog2(FIRST_GRANT_WAIT + 2);
    localparam int RECORDS          = 4;
    localparam int DIVIDER_WIDTH    = 33;
    localparam int FRACTION_BITS    = 11;
    localparam int STEP_SWAP        = 1;
    localparam int STEP_DIVIDE      = 2;
    localparam int STEP_RECORD      = STEP_DIVIDE + FRACTION_BITS;

    if (FIT_GRANT_LEAD < 1) begin : g_lead_check
        $error("edge_fitter: BANK_WRITE_LAND leaves no grant lead");
    end
    if (FIT_READ_DELAY < 2 || FIT_READ_DELAY > 16) begin : g_delay_check
        $error("edge_fitter: FIT_READ_DELAY must lie in 2 to 16");
    end

    // The line maximum is sampled FIT_READ_DELAY - 1 cycles after the line's
    // read starts. It has arrived by then, and the next tile's last view
    // rewrites the entry no earlier than MAX_WRITE_DELAY after the grant.
    if (MAX_READ_DELAY > FIT_READ_DELAY - 1) begin : g_max_read_check
        $error("edge_fitter: the line maximum arrives after the line's first word");
    end
    if (FIT_GRANT_LEAD + FIT_READ_DELAY - 2 >= MAX_WRITE_DELAY) begin : g_max_write_check
        $error("edge_fitter: the line maximum can be rewritten before it is sampled");
    end

    // ==========================================================================
    // Declarations
    // ==========================================================================

    logic                 gated_clk;
    logic                 gate_enable;

    // grants
    logic [5:0]           lines_left;
    logic [3:0]           spacing;
    logic [WAIT_BITS-1:0] start_wait;
    logic                 start_clear;
    logic                 grant;
    logic [7:0]           grant_tile;
    logic [2:0]           reserved;
    logic                 start_read;

    // reads
    logic [3:0]           read_word;
    logic [4:0]           read_line;
    logic [7:0]           read_tile;
    logic [FIT_READ_DELAY:1] pipe_valid;
    logic [FIT_READ_DELAY:1] pipe_first;

    // crossing tracker
    logic                 word_valid;
    logic [3:0]           word_index;
    logic [4:0]           tracker_line;
    logic [7:0]           tracker_tile;
    logic signed [31:0]   line_max;
    logic signed [31:0]   threshold;
    logic signed [31:0]   pixel [0:3];
    logic signed [31:0]   low [0:3];
    logic [3:0]           above;
    logic [3:0]           low_above;
    logic [3:0]           pair_valid;
    logic [3:0]           rising;
    logic [3:0]           falling;
    logic [3:0]           first_rising;
    logic [3:0]           last_falling;
    logic signed [31:0]   prev_pixel;
    logic                 prev_above;
    logic                 inner_found;
    logic [5:0]           inner_pos;
    logic signed [31:0]   inner_low;
    logic signed [31:0]   inner_high;
    logic                 outer_found;
    logic [5:0]           outer_pos;
    logic signed [31:0]   outer_low;
    logic signed [31:0]   outer_high;
    logic                 inner_keep;
    logic                 inner_take;
    logic                 outer_take;
    logic                 inner_found_next;
    logic [5:0]           inner_pos_next;
    logic signed [31:0]   inner_low_next;
    logic signed [31:0]   inner_high_next;
    logic                 outer_found_next;
    logic [5:0]           outer_pos_next;
    logic signed [31:0]   outer_low_next;
    logic signed [31:0]   outer_high_next;
    logic signed [31:0]   pick_inner_low;
    logic signed [31:0]   pick_inner_high;
    logic signed [31:0]   pick_outer_low;
    logic signed [31:0]   pick_outer_high;
    logic [1:0]           pick_inner_pair;
    logic [1:0]           pick_outer_pair;
    logic                 hand_over;
    logic                 max_positive;

    // fractions
    logic                 divide_busy;
    logic [3:0]           divide_step;
    logic [4:0]           divide_line;
    logic [7:0]           divide_tile;
    logic signed [31:0]   divide_max;
    logic signed [31:0]   divide_threshold;
    logic                 divide_inner_found;
    logic [5:0]           divide_inner_pos;
    logic                 divide_outer_found;
    logic [5:0]           divide_outer_pos;
    logic                 subtract;
    logic                 swap;
    logic                 step;
    logic [FRACTION_BITS-1:0] inner_fraction;
    logic [FRACTION_BITS-1:0] outer_fraction;
    logic [15:0]          inner_position;
    logic [15:0]          outer_position;
    logic [15:0]          radius;
    logic [15:0]          thickness;
    logic [15:0]          peak;
    logic [63:0]          record;
    logic                 push;

    // record buffer, entry 0 at the port
    logic [63:0]          entry [0:RECORDS-1];
    logic [RECORDS-1:0]   entry_valid;
    logic                 pop;

    // ==========================================================================
    // Clock gate
    // ==========================================================================

    // Idle state holds without a clock: fit_start opens the gate again.
    assign gate_enable = fit_start || lines_left != 6'd0 || reserved != 3'd0 || spacing != 4'd0 || start_wait != '0;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (gate_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // ==========================================================================
    // Line grants
    // ==========================================================================

    // A grant reserves a record entry and a 16-cycle read slot that begins
    // exactly FIT_GRANT_LEAD cycles later.
    assign start_clear = fit_start ? (FIRST_GRANT_WAIT == 0) : (start_wait == '0);
    assign grant       = (fit_start || lines_left != 6'd0) && spacing == 4'd0 && reserved != 3'(RECORDS) && start_clear;
    assign pop         = res_valid && res_ready;
    assign fit_ready   = lines_left == 6'd0 && spacing <= 4'd1 && reserved != 3'(RECORDS);
    assign fit_idle    = lines_left == 6'd0 && reserved == 3'd0;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            lines_left  <= '0;
            fit_granted <= '0;
            spacing     <= '0;
            start_wait  <= '0;
            grant_tile  <= '0;
            reserved    <= '0;
        end else begin
            if (fit_start) begin
                lines_left  <= grant ? 6'd31 : 6'd32;
                fit_granted <= grant ? 6'd1 : 6'd0;
                start_wait  <= WAIT_BITS'(WAIT_LOAD);
                grant_tile  <= fit_tile;
            end else begin
                if (grant) begin
                    lines_left  <= lines_left - 6'd1;
                    fit_granted <= fit_granted + 6'd1;
                end
                if (start_wait != '0) begin
                    start_wait <= start_wait - 1'b1;
                end
            end

            if (grant) begin
                spacing <= 4'd15;
            end else if (spacing != 4'd0) begin
                spacing <= spacing - 4'd1;
            end

            reserved <= reserved + 3'(grant) - 3'(pop);
        end
    end

    // grant to read start
    if (FIT_GRANT_LEAD == 1) begin : g_no_delay
        assign start_read = grant;
    end else begin : g_delay
        logic [FIT_GRANT_LEAD-1:1] grant_delay;

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                grant_delay <= '0;
            end else begin
                grant_delay[1] <= grant;
                for (int k = 2; k < FIT_GRANT_LEAD; k++) begin
                    grant_delay[k] <= grant_delay[k-1];
                end
            end
        end

        assign start_read = grant_delay[FIT_GRANT_LEAD-1];
    end

    // ==========================================================================
    // Bank reads
    // ==========================================================================

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            fit_rd_en <= 1'b0;
            read_word <= '0;
            read_line <= 5'd31;
            read_tile <= '0;
        end else begin
            // lines of a tile are read in order, so the count wraps to line 0
            if (start_read) begin
                fit_rd_en <= 1'b1;
                read_word <= '0;
                read_line <= read_line + 5'd1;
                if (read_line == 5'd31) begin
                    read_tile <= grant_tile;
                end
            end else if (fit_rd_en) begin
                read_word <= read_word + 4'd1;
                if (read_word == 4'd15) begin
                    fit_rd_en <= 1'b0;
                end
            end
        end
    end

    assign fit_rd_word = {read_line, read_word};
    assign max_line    = read_line;

    // read data arrive FIT_READ_DELAY cycles after the read
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_valid <= '0;
            pipe_first <= '0;
        end else begin
            pipe_valid[1] <= fit_rd_en;
            pipe_first[1] <= fit_rd_en && read_word == 4'd0;
            for (int k = 2; k <= FIT_READ_DELAY; k++) begin
                pipe_valid[k] <= pipe_valid[k-1];
                pipe_first[k] <= pipe_first[k-1];
            end
        end
    end

    // reads whose fit_rd_en cycle has ended
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            fit_progress_line <= '0;
            fit_progress_word <= '0;
        end else if (fit_rd_en) begin
            if (read_word == 4'd15) begin
                fit_progress_line <= {1'b0, read_line} + 6'd1;
                fit_progress_word <= 5'd0;
            end else begin
                fit_progress_line <= {1'b0, read_line};
                fit_progress_word <= {1'b0, read_word} + 5'd1;
            end
        end
    end

    // ==========================================================================
    // Crossing tracker
    // ==========================================================================

    assign word_valid = pipe_valid[FIT_READ_DELAY];
    assign threshold  = line_max >>> 1;

    // the line maximum is taken the cycle before the line's first word
    always_ff @(posedge gated_clk) begin
        if (pipe_first[FIT_READ_DELAY-1]) begin
            line_max <= max_value;
        end
    end

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            pixel[k] = fit_rd_data[32*k +: 32];
            above[k] = pixel[k] >= threshold;
        end

        low[0]        = prev_pixel;
        low_above[0]  = prev_above;
        pair_valid[0] = word_index != 4'd0;
        for (int k = 1; k < 4; k++) begin
            low[k]        = pixel[k-1];
            low_above[k]  = above[k-1];
            pair_valid[k] = 1'b1;
        end

        rising  = pair_valid & ~low_above & above;
        falling = pair_valid & low_above & ~above;
    end

    // first rising pair and last falling pair of the word
    always_comb begin
        first_rising = rising & ~{rising[2:0], 1'b0} & ~{rising[1:0], 2'b0} & ~{rising[0], 3'b0};
        last_falling = falling & ~{1'b0, falling[3:1]} & ~{2'b0, falling[3:2]} & ~{3'b0, falling[3]};

        pick_inner_low  = '0;
        pick_inner_high = '0;
        pick_outer_low  = '0;
        pick_outer_high = '0;
        for (int k = 0; k < 4; k++) begin
            pick_inner_low  = pick_inner_low | (low[k] & {32{first_rising[k]}});
            pick_inner_high = pick_inner_high | (pixel[k] & {32{first_rising[k]}});
            pick_outer_low  = pick_outer_low | (low[k] & {32{last_falling[k]}});
            pick_outer_high = pick_outer_high | (pixel[k] & {32{last_falling[k]}});
        end

        pick_inner_pair = {first_rising[3] | first_rising[2], first_rising[3] | first_rising[1]};
        pick_outer_pair = {last_falling[3] | last_falling[2], last_falling[3] | last_falling[1]};
    end

    // pair k of word m is pixels 4m + k - 1 and 4m + k; pos = 4m + k
    assign inner_keep       = word_index != 4'd0 && inner_found;
    assign inner_take       = !inner_keep && rising != 4'd0;
    assign outer_take       = falling != 4'd0;
    assign inner_found_next = inner_keep || rising != 4'd0;
    assign outer_found_next = (word_index != 4'd0 && outer_found) || outer_take;
    assign inner_pos_next   = inner_take ? {word_index, pick_inner_pair} : inner_pos;
    assign inner_low_next   = inner_take ? pick_inner_low : inner_low;
    assign inner_high_next  = inner_take ? pick_inner_high : inner_high;
    assign outer_pos_next   = outer_take ? {word_index, pick_outer_pair} : outer_pos;
    assign outer_low_next   = outer_take ? pick_outer_low : outer_low;
    assign outer_high_next  = outer_take ? pick_outer_high : outer_high;
    assign hand_over        = word_valid && word_index == 4'd15;
    assign max_positive     = !line_max[31] && line_max != 32'sd0;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_index   <= '0;
            tracker_line <= '0;
            tracker_tile <= '0;
            inner_found  <= 1'b0;
            outer_found  <= 1'b0;
        end else if (word_valid) begin
            word_index  <= word_index + 4'd1;
            inner_found <= inner_found_next;
            outer_found <= outer_found_next;
            if (word_index == 4'd15) begin
                tracker_line <= tracker_line + 5'd1;
            end
            if (word_index == 4'd0 && tracker_line == 5'd0) begin
                tracker_tile <= read_tile;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (word_valid) begin
            prev_pixel <= pixel[3];
            prev_above <= above[3];
            inner_pos  <= inner_pos_next;
            inner_low  <= inner_low_next;
            inner_high <= inner_high_next;
            outer_pos  <= outer_pos_next;
            outer_low  <= outer_low_next;
            outer_high <= outer_high_next;
        end
    end

    // ==========================================================================
    // Fractions
    // ==========================================================================

    // Both dividers see num = Q - R and den = P - R. The outer crossing is
    // fed in ones' complement, so a[i] - T = ~T - ~a[i] and a[i] - a[i+1] =
    // ~a[i+1] - ~a[i].
    assign divide_threshold = divide_max >>> 1;
    assign subtract         = divide_busy && divide_step == 4'd0;
    assign swap             = divide_busy && divide_step == 4'(STEP_SWAP);
    assign step             = divide_busy && divide_step >= 4'(STEP_DIVIDE) && divide_step < 4'(STEP_RECORD);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            divide_busy <= 1'b0;
            divide_step <= '0;
        end else if (hand_over) begin
            divide_busy <= 1'b1;
            divide_step <= '0;
        end else if (divide_busy) begin
            divide_step <= divide_step + 4'd1;
            if (divide_step == 4'(STEP_RECORD)) begin
                divide_busy <= 1'b0;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (hand_over) begin
            divide_line        <= tracker_line;
            divide_tile        <= tracker_tile;
            divide_max         <= line_max;
            divide_inner_found <= inner_found_next && max_positive;
            divide_inner_pos   <= inner_pos_next;
            divide_outer_found <= outer_found_next && max_positive;
            divide_outer_pos   <= outer_pos_next;
        end
    end

    serial_divider #(
        .WIDTH         (DIVIDER_WIDTH),
        .QUOTIENT_BITS (FRACTION_BITS)
    ) u_inner_divider (
        .clk              (gated_clk),
        .load_numerator   (hand_over),
        .load_denominator (hand_over),
        .numerator        (33'(inner_high_next)),
        .denominator      (33'(inner_low_next)),
        .subtract         (subtract),
        .swap             (swap),
        .minuend          (33'(divide_threshold)),
        .step             (step),
        .shift            (divide_step != 4'(STEP_DIVIDE)),
        .quotient         (inner_fraction)
    );

    serial_divider #(
        .WIDTH         (DIVIDER_WIDTH),
        .QUOTIENT_BITS (FRACTION_BITS)
    ) u_outer_divider (
        .clk              (gated_clk),
        .load_numerator   (hand_over),
        .load_denominator (hand_over),
        .numerator        (33'(~outer_high_next)),
        .denominator      (33'(~outer_low_next)),
        .subtract         (subtract),
        .swap             (swap),
        .minuend          (33'(~divide_threshold)),
        .step             (step),
        .shift            (divide_step != 4'(STEP_DIVIDE)),
        .quotient         (outer_fraction)
    );

    // ==========================================================================
    // Record
    // ==========================================================================

    // A fraction of 1024 moves the inner crossing to the next pixel.
    assign inner_position = {inner_fraction[10] ? divide_inner_pos : divide_inner_pos - 6'd1, inner_fraction[9:0]};
    assign outer_position = {divide_outer_pos - 6'd1, outer_fraction[9:0]};
    assign radius         = divide_outer_found ? outer_position : 16'd0;
    assign thickness      = (divide_outer_found && divide_inner_found) ? outer_position - inner_position : 16'd0;

    always_comb begin
        if (divide_max[31]) begin
            peak = 16'd0;
        end else if (divide_max[30:28] != 3'd0) begin
            peak = 16'hFFFF;
        end else begin
            peak = divide_max[27:12];
        end
    end

    assign record = {divide_tile, divide_line, divide_outer_found, divide_inner_found, 1'b0, radius, thickness, peak};
    assign push   = divide_busy && divide_step == 4'(STEP_RECORD);

    // ==========================================================================
    // Record buffer
    // ==========================================================================

    // Entries shift towards the port on a pop; the pop select is last since
    // res_ready arrives late. A push lands behind the last valid entry.

    // The last pop closes the clock gate, so the count pulse runs on clk.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_sent <= 1'b0;
        end else begin
            record_sent <= pop;
        end
    end

    for (genvar k = 0; k < RECORDS; k++) begin : g_entry
        logic        valid_above;
        logic        valid_below;
        logic [63:0] data_above;

        if (k == RECORDS - 1) begin : g_top
            assign valid_above = 1'b0;
            assign data_above  = entry[k];
        end else begin : g_inner
            assign valid_above = entry_valid[k+1];
            assign data_above  = entry[k+1];
        end

        if (k == 0) begin : g_bottom
            assign valid_below = 1'b1;
        end else begin : g_upper
            assign valid_below = entry_valid[k-1];
        end

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_valid[k] <= 1'b0;
            end else if (pop) begin
                entry_valid[k] <= valid_above || (push && entry_valid[k]);
            end else begin
                entry_valid[k] <= entry_valid[k] || (push && valid_below);
            end
        end

        always_ff @(posedge gated_clk) begin
            if (pop) begin
                entry[k] <= (push && entry_valid[k] && !valid_above) ? record : data_above;
            end else if (push && !entry_valid[k] && valid_below) begin
                entry[k] <= record;
            end
        end
    end

    assign res_valid = entry_valid[0];
    assign res_data  = entry[0];

    // ==========================================================================
    // Assertions
    // ==========================================================================

`ifndef SYNTHESIS
    longint cycle;
    longint start_cycle;
    longint grant_cycles [$];
    logic   ready_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle       <= 0;
            start_cycle <= 0;
            ready_q     <= 1'b0;
            grant_cycles.delete();
        end else begin
            cycle   <= cycle + 1;
            ready_q <= fit_ready;

            if (fit_start) begin
                start_cycle <= cycle;
                assert (lines_left == 6'd0)
                    else $error("edge_fitter: fit_start with %0d lines of the last tile ungranted", lines_left);
                assert (!ready_q || FIRST_GRANT_WAIT != 0 || grant)
                    else $error("edge_fitter: line 0 not granted at fit_start");
            end

            // every granted line is read exactly FIT_GRANT_LEAD cycles later
            if (grant) begin
                grant_cycles.push_back(cycle);
            end
            if (fit_rd_en && read_word == 4'd0) begin
                assert (grant_cycles.size() != 0 && cycle - grant_cycles[0] == longint'(FIT_GRANT_LEAD))
                    else $error("edge_fitter: line read does not follow its grant by %0d cycles", FIT_GRANT_LEAD);
                if (grant_cycles.size() != 0) begin
                    void'(grant_cycles.pop_front());
                end
            end
            if (fit_rd_en && read_word == 4'd0 && read_line == 5'd0) begin
                assert (cycle >= start_cycle + longint'(READ_FREE))
                    else $error("edge_fitter: port A read %0d cycles after fit_start", cycle - start_cycle);
            end
            if (start_read) begin
                assert (!fit_rd_en || read_word == 4'd15)
                    else $error("edge_fitter: line read starts inside another");
            end

            // the tracker and the dividers keep pace with the reads
            if (word_valid) begin
                assert ((word_index == 4'd0) == pipe_first[FIT_READ_DELAY])
                    else $error("edge_fitter: word count out of step");
            end
            if (hand_over) begin
                assert (!divide_busy)
                    else $error("edge_fitter: line handed over while the dividers are busy");
            end
            if (push) begin
                assert (!entry_valid[RECORDS-1] || pop)
                    else $error("edge_fitter: record buffer overflow");
                assert (!divide_outer_found || !outer_fraction[10])
                    else $error("edge_fitter: outer fraction of 1024");
            end
            assert (reserved <= 3'(RECORDS))
                else $error("edge_fitter: %0d records reserved", reserved);
        end
    end
`endif

endmodule
