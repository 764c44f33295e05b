// ==============================================================================
// bank_port.sv: one image bank with accumulate and fitter reads
// ==============================================================================

module bank_port
    import fanbeam_pkg::*;
(
    input  logic               clk,
    input  logic               rst_n,

    input  logic               upd_valid,
    input  logic               upd_first,
    input  logic [8:0]         upd_word,
    input  logic signed [31:0] upd_value,

    input  logic               fit_rd_en,
    input  logic [8:0]         fit_rd_word,
    output logic [31:0]        fit_rd_data,

    output logic               wr_valid,
    output logic               wr_first,
    output logic [8:0]         wr_word,
    output logic signed [31:0] wr_sum
);

    // --------------------------------------------------------------------------
    // Read pins
    // --------------------------------------------------------------------------

    // The update address arrives in cycle A and its value in cycle A + 2. The
    // old sum is read through port A at edge A and leaves the wrapper at edge
    // A + 2, so the add takes place in cycle A + 3. A first view skips the read.
    logic       read_q;
    logic [8:0] read_addr_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q <= 1'b0;
        end else begin
            read_q <= (upd_valid & ~upd_first) | fit_rd_en;
        end
    end

    always_ff @(posedge clk) begin
        read_addr_q <= fit_rd_en ? fit_rd_word : upd_word;
    end

    // --------------------------------------------------------------------------
    // Update tracking
    // --------------------------------------------------------------------------

    logic [2:0]         track_valid;
    logic [2:0]         track_first;
    logic [8:0]         track_word [3];
    logic signed [31:0] value_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            track_valid <= '0;
        end else begin
            track_valid <= {track_valid[1:0], upd_valid};
        end
    end

    always_ff @(posedge clk) begin
        track_first   <= {track_first[1:0], upd_first};
        track_word[0] <= upd_word;
        track_word[1] <= track_word[0];
        track_word[2] <= track_word[1];
        value_q       <= upd_value;
    end

    // --------------------------------------------------------------------------
    // Accumulate and write pins
    // --------------------------------------------------------------------------

    logic signed [31:0] old_sum;
    logic signed [31:0] bank_data;

    assign old_sum = track_first[2] ? 32'sd0 : bank_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid <= 1'b0;
        end else begin
            wr_valid <= track_valid[2];
        end
    end

    always_ff @(posedge clk) begin
        wr_first <= track_first[2];
        wr_word  <= track_word[2];
        wr_sum   <= old_sum + value_q;
    end

    sram_bank u_bank (
        .clk    (clk),
        .a_men  (read_q),
        .a_ren  (read_q),
        .a_addr (read_addr_q),
        .a_dout (bank_data),
        .b_men  (wr_valid),
        .b_wen  (wr_valid),
        .b_addr (wr_word),
        .b_din  (wr_sum)
    );

    assign fit_rd_data = bank_data;

    // --------------------------------------------------------------------------
    // Assertions
    // --------------------------------------------------------------------------

    read_write_apart: assert property (@(posedge clk) disable iff (!rst_n) !(read_q && wr_valid && read_addr_q == wr_word))
        else $error("bank read and write of word %0d in one cycle", wr_word);

    fitter_lane_apart: assert property (@(posedge clk) disable iff (!rst_n) !(fit_rd_en && upd_valid && !upd_first))
        else $error("fitter read and accumulate read in one cycle");

    write_order: assert property (@(posedge clk) disable iff (!rst_n) $past(upd_valid, 4) |-> wr_valid && wr_word == $past(upd_word, 4))
        else $error("bank write does not follow its update by 4 cycles");

endmodule
