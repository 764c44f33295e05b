// ==============================================================================
// bank_crossbar.sv: lane updates to image banks, line maxima
// ==============================================================================

module bank_crossbar
    import fanbeam_pkg::*;
#(
    parameter int LANES = 2
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    input  logic [LANES-1:0]    upd_valid,
    input  logic [2*LANES-1:0]  upd_bank,
    input  logic [9*LANES-1:0]  upd_word,
    input  logic [5*LANES-1:0]  upd_line,
    input  logic [32*LANES-1:0] upd_value,
    input  logic [LANES-1:0]    upd_first,
    input  logic [LANES-1:0]    upd_last,

    input  logic                fit_rd_en,
    input  logic [8:0]          fit_rd_word,
    output logic [127:0]        fit_rd_data,

    input  logic [4:0]          max_line,
    output logic [31:0]         max_value,

    input  logic [5:0]          fit_progress_line,
    input  logic [4:0]          fit_progress_word,
    input  logic                view_after_tile
);

    localparam int VALUE_LAG = LANE_VALUE_DELAY - LANE_UPDATE_DELAY;
    localparam int WRITE_LAG = BANK_WRITE_LAND - LANE_UPDATE_DELAY - 1;

    // --------------------------------------------------------------------------
    // Routing
    // --------------------------------------------------------------------------

    // The lanes of one slot always hit distinct banks, so each bank takes the
    // OR of the lanes that select it. The value trails the address by VALUE_LAG
    // cycles and follows the delayed selection.
    logic [LANES-1:0]   select [4];
    logic [LANES-1:0]   select_delay [4][VALUE_LAG];
    logic               route_valid [4];
    logic               route_first [4];
    logic [8:0]         route_word [4];
    logic signed [31:0] route_value [4];
    logic               write_valid [4];
    logic               write_first [4];
    logic [8:0]         write_word [4];
    logic signed [31:0] write_sum [4];

    for (genvar b = 0; b < 4; b++) begin : g_bank
        for (genvar k = 0; k < LANES; k++) begin : g_select
            assign select[b][k] = upd_valid[k] & (upd_bank[2*k +: 2] == 2'(b));
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                for (int d = 0; d < VALUE_LAG; d++) begin
                    select_delay[b][d] <= '0;
                end
            end else begin
                select_delay[b][0] <= select[b];
                for (int d = 1; d < VALUE_LAG; d++) begin
                    select_delay[b][d] <= select_delay[b][d-1];
                end
            end
        end

        always_comb begin
            route_valid[b] = |select[b];
            route_first[b] = |(select[b] & upd_first);
            route_word[b]  = '0;
            route_value[b] = '0;
            for (int k = 0; k < LANES; k++) begin
                route_word[b]  = route_word[b] | (upd_word[9*k +: 9] & {9{select[b][k]}});
                route_value[b] = route_value[b] | (upd_value[32*k +: 32] & {32{select_delay[b][VALUE_LAG-1][k]}});
            end
        end

        bank_port u_bank_port (
            .clk         (clk),
            .rst_n       (rst_n),
            .upd_valid   (route_valid[b]),
            .upd_first   (route_first[b]),
            .upd_word    (route_word[b]),
            .upd_value   (route_value[b]),
            .fit_rd_en   (fit_rd_en),
            .fit_rd_word (fit_rd_word),
            .fit_rd_data (fit_rd_data[32*b +: 32]),
            .wr_valid    (write_valid[b]),
            .wr_first    (write_first[b]),
            .wr_word     (write_word[b]),
            .wr_sum      (write_sum[b])
        );
    end

    // --------------------------------------------------------------------------
    // Line maxima
    // --------------------------------------------------------------------------

    // Pixel i = 63 lives in bank 3 and pixel i = 0 in bank 0. A slot whose
    // bank 3 write ends a line and which also writes bank 0 spans two lines
    // (3 lanes only); its banks 2 and 3 close the old line and banks 0 and 1
    // open the new one. Bit 32 of a candidate marks it valid.
    function automatic logic [32:0] masked_max(logic [32:0] first, logic [32:0] second);
        if (!second[32] || (first[32] && $signed(first[31:0]) >= $signed(second[31:0]))) begin
            return first;
        end
        return second;
    endfunction

    logic [WRITE_LAG-1:0] slot_last;
    logic                 line_end;
    logic                 line_span;
    logic                 line_start;
    logic [32:0]          low_pair;
    logic [32:0]          high_pair;
    logic [32:0]          both_pairs;
    logic [32:0]          low_pair_q;
    logic [32:0]          high_pair_q;
    logic                 end_q;
    logic                 span_q;
    logic                 start_q;
    logic                 last_q;
    logic [4:0]           end_line_q;
    logic [32:0]          close_q;
    logic [32:0]          open_q;
    logic                 close_end_q;
    logic                 close_start_q;
    logic                 close_last_q;
    logic [4:0]           close_line_q;
    logic [31:0]          running;
    logic [31:0]          merged;
    logic [31:0]          line_max [32];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_last <= '0;
        end else begin
            slot_last <= {slot_last[WRITE_LAG-2:0], |(upd_valid & upd_last)};
        end
    end

    assign line_end   = write_valid[3] & (write_word[3][3:0] == 4'd15);
    assign line_span  = line_end & write_valid[0];
    assign line_start = write_valid[0] & (write_word[0][3:0] == 4'd0);

    // pair maxima
    assign low_pair  = masked_max({write_valid[0], write_sum[0]}, {write_valid[1], write_sum[1]});
    assign high_pair = masked_max({write_valid[2], write_sum[2]}, {write_valid[3], write_sum[3]});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_pair_q  <= '0;
            high_pair_q <= '0;
        end else begin
            low_pair_q  <= low_pair;
            high_pair_q <= high_pair;
        end
    end

    always_ff @(posedge clk) begin
        end_q      <= line_end;
        span_q     <= line_span;
        start_q    <= line_start & ~line_span;
        last_q     <= slot_last[WRITE_LAG-1];
        end_line_q <= write_word[3][8:4];
    end

    // the closing and the opening line of a slot
    assign both_pairs = masked_max(low_pair_q, high_pair_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_q <= '0;
            open_q  <= '0;
        end else begin
            close_q <= span_q ? high_pair_q : both_pairs;
            open_q  <= span_q ? low_pair_q : 33'd0;
        end
    end

    always_ff @(posedge clk) begin
        close_end_q   <= end_q;
        close_start_q <= start_q;
        close_last_q  <= last_q;
        close_line_q  <= end_line_q;
    end

    // running maximum and table
    assign merged = (close_start_q || $signed(close_q[31:0]) > $signed(running)) ? close_q[31:0] : running;

    always_ff @(posedge clk) begin
        if (close_q[32]) begin
            running <= open_q[32] ? open_q[31:0] : merged;
        end
    end

    // Each entry has its own clock gate, which spares a hold multiplexer on
    // each of the 1,024 table bits.
    for (genvar j = 0; j < 32; j++) begin : g_line_max
        logic        entry_write;
        logic        entry_clk;
        logic [31:0] entry;

        assign entry_write = close_q[32] & close_end_q & close_last_q & (close_line_q == 5'(j));

        clock_gate u_clock_gate (
            .clk       (clk),
            .enable    (entry_write),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= merged;
        end

        assign line_max[j] = entry;
    end

    always_ff @(posedge clk) begin
        max_value <= line_max[max_line];
    end

    // --------------------------------------------------------------------------
    // Assertions
    // --------------------------------------------------------------------------

    latency_limit: assert property (@(posedge clk) BANK_WRITE_LAND <= 20 && VALUE_LAG == 2 && WRITE_LAG == 4)
        else $error("bank write lands %0d cycles after issue", BANK_WRITE_LAND);

    for (genvar k = 0; k < LANES; k++) begin : g_lane_check
        line_field: assert property (@(posedge clk) disable iff (!rst_n) upd_valid[k] |-> upd_line[5*k +: 5] == upd_word[9*k+4 +: 5])
            else $error("lane %0d line field disagrees with its word", k);

        for (genvar b = 0; b < 4; b++) begin : g_write_land
            write_land: assert property (@(posedge clk) disable iff (!rst_n) $past(select[b][k], WRITE_LAG) |-> write_valid[b] && write_word[b] == $past(upd_word[9*k +: 9], WRITE_LAG))
                else $error("lane %0d update to bank %0d did not land %0d cycles after issue", k, b, BANK_WRITE_LAND);
        end

        for (genvar m = k + 1; m < LANES; m++) begin : g_distinct
            distinct_banks: assert property (@(posedge clk) disable iff (!rst_n) !(upd_valid[k] && upd_valid[m] && upd_bank[2*k +: 2] == upd_bank[2*m +: 2]))
                else $error("lanes %0d and %0d update bank %0d in one slot", k, m, upd_bank[2*k +: 2]);
        end
    end

    // A first-view write of word 16 j + m must land after the fitter has read
    // it, so the word is counted in the progress of the cycle before the write
    // pins load. Progress only grows within a tile and drops to 0 at the first
    // read of the next tile, which can come while the last slots of a view are
    // still in flight. Their words were read long before, so the progress three
    // cycles back, still of the old tile, covers them.
    function automatic logic read_before(logic [8:0] word, logic [5:0] line, logic [4:0] words);
        return {1'b0, word[8:4]} < line || ({1'b0, word[8:4]} == line && {1'b0, word[3:0]} < words);
    endfunction

    for (genvar b = 0; b < 4; b++) begin : g_fitter_lead
        fitter_ahead: assert property (@(posedge clk) disable iff (!rst_n)
                write_valid[b] && write_first[b] && $past(view_after_tile, BANK_WRITE_LAND)
                |-> read_before(write_word[b], $past(fit_progress_line, 1), $past(fit_progress_word, 1))
                        || read_before(write_word[b], $past(fit_progress_line, 3), $past(fit_progress_word, 3)))
            else $error("first-view write of bank %0d word %0d lands before the fitter read it", b, write_word[b]);
    end

endmodule
