// ==============================================================================
// linearizer.sv: sample tag check and profile linearization
// ==============================================================================

module linearizer (
    input  logic          clk,
    input  logic          rst_n,

    // projection input
    input  logic          proj_valid,
    output logic          proj_ready,
    input  logic [15:0]   proj_sample,
    input  logic [8:0]    proj_channel,
    input  logic [9:0]    proj_view,

    // window request from the sequencer
    input  logic          req_start,
    input  logic [9:0]    req_view,
    input  logic [8:0]    req_first,
    input  logic [7:0]    req_count,

    // channel table
    output logic          chan_rd_en,
    output logic [8:0]    chan_rd_addr,
    input  logic [63:0]   chan_rd_data,

    // beam-hardening table
    input  logic [1023:0] hard_table,

    // to the ramp filter
    output logic          lin_valid,
    output logic [15:0]   lin_sample,
    output logic [8:0]    lin_channel,

    // counters
    output logic          stale_inc,
    output logic          tag_error_inc
);

    // tag check
    logic               request_active;
    logic [9:0]         request_view;
    logic [8:0]         expected_channel;
    logic [7:0]         samples_left;
    logic               transfer;
    logic               view_match;
    logic               channel_match;
    logic               accept;

    // valid bit of each stage, bit i high in the i-th cycle after acceptance
    logic [17:1]        valid_pipe;

    // dark offset and gain
    logic [15:0]        sample_pipe [1:4];
    logic [15:0]        offset;
    logic [16:0]        dark_diff;
    logic [15:0]        dark_q;
    logic [15:0]        gain_q;
    logic [15:0]        weight_pipe [5:15];
    logic [23:0]        gain_low_q;
    logic [23:0]        gain_high_q;
    logic               gain_zero_q;
    logic [31:0]        product_sum;
    logic [31:0]        product_q;

    // normalization
    logic               zero_16;
    logic               zero_8;
    logic [31:0]        shift_16;
    logic [31:0]        shift_8;
    logic [31:8]        coarse_q;
    logic [1:0]         coarse_zeros_q;
    logic               zero_4;
    logic               zero_2;
    logic               zero_1;
    logic [31:8]        shift_4;
    logic [31:8]        shift_2;
    logic [31:8]        shift_1;
    logic [5:0]         log_index_q;
    logic [9:0]         log_fraction_q;
    logic [4:0]         exponent_q;

    // logarithm
    logic [15:0]        log_base;
    logic [10:0]        log_step;
    logic [15:0]        log_base_q;
    logic [10:0]        log_step_q;
    logic [9:0]         log_fraction_d2;
    logic [4:0]         exponent_d2;
    logic [25:0]        interp_sum;
    logic [15:0]        log_value_q;
    logic [4:0]         exponent_d3;
    logic [21:0]        atten_diff;
    logic [20:0]        atten_q;

    // beam hardening
    logic [31:0]        harden_entry;
    logic [15:0]        harden_base_q;
    logic signed [15:0] harden_slope_q;
    logic [15:0]        harden_frac_q;
    logic [15:0]        harden_base_d2;
    logic signed [23:0] slope_low;
    logic signed [23:0] slope_high;
    logic signed [23:0] slope_low_q;
    logic signed [23:0] slope_high_q;
    logic signed [33:0] harden_sum;
    logic [15:0]        hardened_q;

    // cosine weight
    logic [23:0]        weight_low_q;
    logic [23:0]        weight_high_q;
    logic [31:0]        weighted_sum;

    // --------------------------------------------------------------------------
    // Tag check
    // --------------------------------------------------------------------------

    assign transfer      = proj_valid && proj_ready;
    assign view_match    = (proj_view == request_view);
    assign channel_match = (proj_channel == expected_channel);
    assign accept        = transfer && request_active && view_match && channel_match;

    // ready drops for one cycle after each accepted sample
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            proj_ready    <= 1'b0;
            stale_inc     <= 1'b0;
            tag_error_inc <= 1'b0;
        end else begin
            proj_ready    <= !accept;
            stale_inc     <= transfer && !(request_active && view_match);
            tag_error_inc <= transfer && request_active && view_match && !channel_match;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_active <= 1'b0;
        end else if (req_start) begin
            request_active <= 1'b1;
        end else if (accept && samples_left == 8'd1) begin
            request_active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (req_start) begin
            request_view     <= req_view;
            expected_channel <= req_first;
            samples_left     <= req_count;
        end else if (accept) begin
            expected_channel <= expected_channel + 9'd1;
            samples_left     <= samples_left - 8'd1;
        end
    end

    // --------------------------------------------------------------------------
    // Channel table read
    // --------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chan_rd_en <= 1'b0;
            valid_pipe <= '0;
        end else begin
            chan_rd_en <= accept;
            valid_pipe <= {valid_pipe[16:1], accept};
        end
    end

    // the address flop follows the expected channel, which equals the accepted one
    always_ff @(posedge clk) begin
        chan_rd_addr <= expected_channel;
    end

    // sample waits for the table data
    always_ff @(posedge clk) begin
        sample_pipe[1] <= proj_sample;
        for (int i = 2; i <= 4; i++) begin
            sample_pipe[i] <= sample_pipe[i-1];
        end
    end

    // --------------------------------------------------------------------------
    // Dark offset and gain
    // --------------------------------------------------------------------------

    assign offset    = chan_rd_data[15:0];
    assign dark_diff = {1'b0, sample_pipe[4]} - {1'b0, offset};

    always_ff @(posedge clk) begin
        if (dark_diff[16] || dark_diff[15:0] == 16'd0) begin
            dark_q <= 16'd1;
        end else begin
            dark_q <= dark_diff[15:0];
        end
        gain_q         <= chan_rd_data[31:16];
        weight_pipe[5] <= chan_rd_data[47:32];
        for (int i = 6; i <= 15; i++) begin
            weight_pipe[i] <= weight_pipe[i-1];
        end
    end

    // gain product, first half
    always_ff @(posedge clk) begin
        gain_low_q  <= dark_q * gain_q[7:0];
        gain_high_q <= dark_q * gain_q[15:8];
        gain_zero_q <= (gain_q == 16'd0);
    end

    // Gain product, second half. The dark value is at least 1, so only a zero gain gives x = 0.
    assign product_sum = {8'd0, gain_low_q} + {gain_high_q, 8'd0};

    always_ff @(posedge clk) begin
        product_q <= {product_sum[31:1], product_sum[0] | gain_zero_q};
    end

    // --------------------------------------------------------------------------
    // Normalization
    // --------------------------------------------------------------------------

    // shifts by 16 and 8
    assign zero_16  = (product_q[31:16] == 16'd0);
    assign shift_16 = zero_16 ? {product_q[15:0], 16'd0} : product_q;
    assign zero_8   = (shift_16[31:24] == 8'd0);
    assign shift_8  = zero_8 ? {shift_16[23:0], 8'd0} : shift_16;

    always_ff @(posedge clk) begin
        coarse_q       <= shift_8[31:8];
        coarse_zeros_q <= {zero_16, zero_8};
    end

    // shifts by 4, 2 and 1, exponent 31 minus the leading zeros
    assign zero_4  = (coarse_q[31:28] == 4'd0);
    assign shift_4 = zero_4 ? {coarse_q[27:8], 4'd0} : coarse_q;
    assign zero_2  = (shift_4[31:30] == 2'd0);
    assign shift_2 = zero_2 ? {shift_4[29:8], 2'd0} : shift_4;
    assign zero_1  = !shift_2[31];
    assign shift_1 = zero_1 ? {shift_2[30:8], 1'b0} : shift_2;

    always_ff @(posedge clk) begin
        log_index_q    <= shift_1[30:25];
        log_fraction_q <= shift_1[24:15];
        exponent_q     <= ~{coarse_zeros_q, zero_4, zero_2, zero_1};
    end

    // --------------------------------------------------------------------------
    // Logarithm
    // --------------------------------------------------------------------------

    log_table u_log_table (
        .index    (log_index_q),
        .log_base (log_base),
        .log_step (log_step)
    );

    always_ff @(posedge clk) begin
        log_base_q      <= log_base;
        log_step_q      <= log_step;
        log_fraction_d2 <= log_fraction_q;
        exponent_d2     <= exponent_q;
    end

    // Interpolation. The base has no bits below the shift, so adding it first leaves the floor unchanged.
    assign interp_sum = {log_base_q, 10'd0} + log_step_q * log_fraction_d2;

    always_ff @(posedge clk) begin
        log_value_q <= interp_sum[25:10];
        exponent_d3 <= exponent_d2;
    end

    // Attenuation. The interpolated value stays below 2^16, so e * 65536 + l is a concatenation.
    assign atten_diff = {1'b0, 5'd30, 16'd0} - {1'b0, exponent_d3, log_value_q};

    always_ff @(posedge clk) begin
        if (atten_diff[21]) begin
            atten_q <= 21'd0;
        end else begin
            atten_q <= atten_diff[20:0];
        end
    end

    // --------------------------------------------------------------------------
    // Beam hardening
    // --------------------------------------------------------------------------

    // segment lookup
    assign harden_entry = hard_table[{atten_q[20:16], 5'd0} +: 32];

    always_ff @(posedge clk) begin
        harden_base_q  <= harden_entry[15:0];
        harden_slope_q <= harden_entry[31:16];
        harden_frac_q  <= atten_q[15:0];
    end

    // slope product, first half
    assign slope_low  = harden_slope_q * $signed({1'b0, harden_frac_q[7:0]});
    assign slope_high = harden_slope_q * $signed({1'b0, harden_frac_q[15:8]});

    always_ff @(posedge clk) begin
        slope_low_q    <= slope_low;
        slope_high_q   <= slope_high;
        harden_base_d2 <= harden_base_q;
    end

    // slope product, second half, with the base added above the shift
    assign harden_sum = 34'(slope_low_q) + (34'(slope_high_q) <<< 8) + $signed({2'b00, harden_base_d2, 16'd0});

    always_ff @(posedge clk) begin
        if (harden_sum[33]) begin
            hardened_q <= 16'd0;
        end else if (harden_sum[32]) begin
            hardened_q <= 16'hFFFF;
        end else begin
            hardened_q <= harden_sum[31:16];
        end
    end

    // --------------------------------------------------------------------------
    // Cosine weight
    // --------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        weight_low_q  <= hardened_q * weight_pipe[15][7:0];
        weight_high_q <= hardened_q * weight_pipe[15][15:8];
    end

    assign weighted_sum = {8'd0, weight_low_q} + {weight_high_q, 8'd0};

    always_ff @(posedge clk) begin
        lin_sample <= {1'b0, weighted_sum[31:17]};
    end

    assign lin_valid = valid_pipe[17];

    // --------------------------------------------------------------------------
    // Output channel
    // --------------------------------------------------------------------------

    // Requests never overlap in the pipeline, so the output channel is counted from
    // the request's first channel instead of being carried through every stage.
    always_ff @(posedge clk) begin
        if (req_start) begin
            lin_channel <= req_first;
        end else if (lin_valid) begin
            lin_channel <= lin_channel + 9'd1;
        end
    end

    // --------------------------------------------------------------------------
    // Assertions
    // --------------------------------------------------------------------------

`ifndef SYNTHESIS

    a_accept_spacing: assert property (@(posedge clk) disable iff (!rst_n)
        accept |=> !accept)
        else $error("linearizer accepted samples in consecutive cycles");

    a_output_spacing: assert property (@(posedge clk) disable iff (!rst_n)
        lin_valid |=> !lin_valid)
        else $error("linearizer output samples in consecutive cycles");

    a_request_idle: assert property (@(posedge clk) disable iff (!rst_n)
        req_start |-> !request_active && valid_pipe == '0)
        else $error("request started while the previous one is still in the pipeline");

    a_request_count: assert property (@(posedge clk) disable iff (!rst_n)
        req_start |-> req_count != 8'd0)
        else $error("request with zero samples");

`endif

endmodule
