// ==============================================================================
// ramp_filter.sv: 31-tap ramp filter and window writes
// ==============================================================================

module ramp_filter #(
    parameter int LANES = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // coefficients h[0..15]
    input  logic [255:0] coef,

    // fill from the sequencer
    input  logic         fill_start,
    input  logic         fill_half,
    input  logic [8:0]   fill_w0,
    input  logic [7:0]   fill_words,
    input  logic [8:0]   fill_first,
    input  logic [7:0]   fill_count,
    output logic         fill_done,

    // samples from the linearizer
    input  logic         lin_valid,
    input  logic [15:0]  lin_sample,
    input  logic [8:0]   lin_channel,

    // window write, broadcast to every lane
    output logic         fill_wr_en,
    output logic [7:0]   fill_wr_addr,
    output logic [31:0]  fill_wr_data
);

    // fill control
    logic               busy;
    logic [9:0]         lead_count;
    logic [3:0]         lead_zeros;
    logic [7:0]         samples_left;
    logic [4:0]         skip_left;
    logic [7:0]         outputs_left;
    logic [6:0]         last_word;
    logic               shifted;
    logic               lead_shift;
    logic               trailing_shift;
    logic               shift;
    logic               output_shift;

    // stage valid bits, bit i high in the i-th cycle after an output shift
    logic [5:1]         mac_valid;
    logic               have_first;
    logic               word_write;

    // datapath on the gated clock
    logic               gated_clk;
    logic [14:0]        window [0:30];
    logic [14:0]        lower_tap [0:7];
    logic [14:0]        upper_tap [0:7];
    logic [15:0]        pre_sum_q [0:7];
    logic [15:0]        tap_coef [0:7];
    logic [23:0]        low_product_q [0:7];
    logic signed [23:0] high_product_q [0:7];
    logic signed [35:0] feedback;
    logic signed [35:0] acc_sum;
    logic signed [35:0] acc_q;
    logic signed [15:0] filtered;
    logic signed [15:0] previous_q;
    logic signed [16:0] slope_diff;
    logic signed [15:0] slope;

    // ------------------------------------------------------------------------------
    // Fill control
    // ------------------------------------------------------------------------------

    // Zeros stand for the channels below 0 that the first output reaches. They are
    // shifted in one a cycle while the first sample is still in the linearizer.
    assign lead_count = {1'b0, fill_first} + 10'd15 - {1'b0, fill_w0};

    assign lead_shift     = busy && lead_zeros != 4'd0;
    assign trailing_shift = busy && lead_zeros == 4'd0 && samples_left == 8'd0 && outputs_left != 8'd0 && !shifted;
    assign shift          = lead_shift || lin_valid || trailing_shift;
    assign output_shift   = shift && skip_left == 5'd0;

    always_ff @(posedge clk) begin
        if (fill_start) begin
            lead_zeros   <= lead_count[3:0];
            samples_left <= fill_count;
            skip_left    <= 5'd30;
            outputs_left <= fill_words + 8'd1;
            last_word    <= fill_words[6:0] - 7'd1;
        end else begin
            if (lead_shift) begin
                lead_zeros <= lead_zeros - 4'd1;
            end
            if (lin_valid) begin
                samples_left <= samples_left - 8'd1;
            end
            if (shift && skip_left != 5'd0) begin
                skip_left <= skip_left - 5'd1;
            end
            if (output_shift) begin
                outputs_left <= outputs_left - 8'd1;
            end
        end
    end

    assign word_write = mac_valid[5] && have_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy       <= 1'b0;
            shifted    <= 1'b0;
            mac_valid  <= '0;
            fill_wr_en <= 1'b0;
            fill_done  <= 1'b0;
        end else begin
            if (fill_start) begin
                busy <= 1'b1;
            end else if (word_write && fill_wr_addr[6:0] == last_word) begin
                busy <= 1'b0;
            end
            shifted    <= shift;
            mac_valid  <= {mac_valid[4:1], output_shift};
            fill_wr_en <= word_write;
            fill_done  <= word_write && fill_wr_addr[6:0] == last_word;
        end
    end

    // the first output only opens the slope of word 0
    always_ff @(posedge clk) begin
        if (fill_start) begin
            have_first <= 1'b0;
        end else if (mac_valid[5]) begin
            have_first <= 1'b1;
        end
    end

    // address of the next word, advanced after each write
    always_ff @(posedge clk) begin
        if (fill_start) begin
            fill_wr_addr <= {fill_half, 7'd0};
        end else if (fill_wr_en) begin
            fill_wr_addr[6:0] <= fill_wr_addr[6:0] + 7'd1;
        end
    end

    // ------------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------------

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (busy),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // ------------------------------------------------------------------------------
    // Sample window
    // ------------------------------------------------------------------------------

    // Newest channel in window[0]. Bit 15 is dropped, since samples never exceed 32767.
    always_ff @(posedge gated_clk) begin
        if (shift) begin
            window[0] <= lin_valid ? lin_sample[14:0] : 15'd0;
            for (int i = 1; i <= 30; i++) begin
                window[i] <= window[i-1];
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Pre-add
    // ------------------------------------------------------------------------------

    // taps 0 to 7 in the first cycle after a shift, taps 8 to 15 in the second
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            if (mac_valid[1]) begin
                lower_tap[i] = window[15+i];
                upper_tap[i] = (i == 0) ? 15'd0 : window[15-i];
            end else begin
                lower_tap[i] = window[23+i];
                upper_tap[i] = window[7-i];
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        for (int i = 0; i < 8; i++) begin
            pre_sum_q[i] <= {1'b0, lower_tap[i]} + {1'b0, upper_tap[i]};
        end
    end

    // ------------------------------------------------------------------------------
    // Multipliers
    // ------------------------------------------------------------------------------

    // The coefficients are selected a cycle ahead, beside the pre-add, so that
    // the wide select does not sit in front of the multipliers.
    always_ff @(posedge gated_clk) begin
        for (int i = 0; i < 8; i++) begin
            if (mac_valid[1]) begin
                tap_coef[i] <= coef[16*i +: 16];
            end else begin
                tap_coef[i] <= coef[16*(i+8) +: 16];
            end
        end
    end

    // coefficient low byte unsigned, high byte signed
    always_ff @(posedge gated_clk) begin
        for (int i = 0; i < 8; i++) begin
            low_product_q[i]  <= pre_sum_q[i] * tap_coef[i][7:0];
            high_product_q[i] <= $signed({1'b0, pre_sum_q[i]}) * $signed(tap_coef[i][15:8]);
        end
    end

    // ------------------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------------------

    // Both cycles of an output go through one sum. The second cycle adds the
    // first cycle's result, so the accumulator needs no adder of its own.
    assign feedback = mac_valid[4] ? acc_q : 36'sd0;

    always_comb begin
        acc_sum = feedback;
        for (int i = 0; i < 8; i++) begin
            acc_sum = acc_sum + 36'(low_product_q[i]) + (36'(high_product_q[i]) <<< 8);
        end
    end

    always_ff @(posedge gated_clk) begin
        acc_q <= acc_sum;
    end

    // ------------------------------------------------------------------------------
    // Window word
    // ------------------------------------------------------------------------------

    always_comb begin
        if (acc_q[35:30] == 6'b000000 || acc_q[35:30] == 6'b111111) begin
            filtered = acc_q[30:15];
        end else if (acc_q[35]) begin
            filtered = 16'sh8000;
        end else begin
            filtered = 16'sh7FFF;
        end
    end

    assign slope_diff = filtered - previous_q;

    always_comb begin
        if (slope_diff[16] == slope_diff[15]) begin
            slope = slope_diff[15:0];
        end else if (slope_diff[16]) begin
            slope = 16'sh8000;
        end else begin
            slope = 16'sh7FFF;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (mac_valid[5]) begin
            previous_q <= filtered;
        end
        if (word_write) begin
            fill_wr_data <= {previous_q, slope};
        end
    end

    // ------------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------------

`ifndef SYNTHESIS

    logic [8:0] check_channel;
    logic [7:0] check_words;
    logic [7:0] check_written;

    always_ff @(posedge clk) begin
        if (fill_start) begin
            check_channel <= fill_first;
            check_words   <= fill_words;
            check_written <= 8'd0;
        end else begin
            if (lin_valid) begin
                check_channel <= check_channel + 9'd1;
            end
            if (fill_wr_en) begin
                check_written <= check_written + 8'd1;
            end
        end
    end

    a_start_idle: assert property (@(posedge clk) disable iff (!rst_n)
        fill_start |-> !busy)
        else $error("fill started while another fill is in progress");

    a_start_shape: assert property (@(posedge clk) disable iff (!rst_n)
        fill_start |-> fill_words != 8'd0 && fill_words <= 8'd128 && lead_count <= 10'd15
                       && 9'(lead_count) + 9'(fill_count) <= 9'(fill_words) + 9'd31)
        else $error("fill window outside the filter's reach");

    a_sample_expected: assert property (@(posedge clk) disable iff (!rst_n)
        lin_valid |-> busy && lead_zeros == 4'd0 && samples_left != 8'd0)
        else $error("sample arrived outside the fill's sample phase");

    a_sample_channel: assert property (@(posedge clk) disable iff (!rst_n)
        lin_valid |-> lin_channel == check_channel && !lin_sample[15])
        else $error("sample out of channel order or negative");

    a_output_spacing: assert property (@(posedge clk) disable iff (!rst_n)
        output_shift |=> !shift)
        else $error("window shifted during an output's second cycle");

    a_word_order: assert property (@(posedge clk) disable iff (!rst_n)
        fill_wr_en |-> fill_wr_addr[6:0] == check_written[6:0] && (busy || fill_done))
        else $error("window word written out of order");

    a_word_count: assert property (@(posedge clk) disable iff (!rst_n)
        fill_done |-> fill_wr_en && check_written == check_words - 8'd1)
        else $error("fill finished with the wrong number of words");

    a_write_spacing: assert property (@(posedge clk) disable iff (!rst_n)
        fill_wr_en |=> !fill_wr_en)
        else $error("window words written in consecutive cycles");

`endif

endmodule
