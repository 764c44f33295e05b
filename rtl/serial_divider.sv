// ==============================================================================
// serial_divider.sv: restoring divider, one quotient bit a cycle
// ==============================================================================

module serial_divider #(
    parameter int WIDTH         = 25,
    parameter int QUOTIENT_BITS = 10
) (
    input  logic                     clk,

    // operands, signed WIDTH bits
    input  logic                     load_numerator,
    input  logic                     load_denominator,
    input  logic [WIDTH-1:0]         numerator,
    input  logic [WIDTH-1:0]         denominator,

    // operand set-up on the divider's own subtractor
    input  logic                     subtract,
    input  logic                     swap,
    input  logic [WIDTH-1:0]         minuend,

    // division
    input  logic                     step,
    input  logic                     shift,
    output logic [QUOTIENT_BITS-1:0] quotient
);

    // The remainder has one bit more than the divisor. A step shifts the
    // remainder first unless shift is low, so the first step of a division
    // with numerator <= denominator gives the quotient bit of weight 1.

    logic [WIDTH:0]   remainder;
    logic [WIDTH-1:0] divisor;
    logic [WIDTH:0]   operand;
    logic [WIDTH:0]   difference;
    logic             fits;

    // subtractor operand
    always_comb begin
        if (swap) begin
            operand = {minuend[WIDTH-1], minuend};
        end else if (step && shift) begin
            operand = {remainder[WIDTH-1:0], 1'b0};
        end else begin
            operand = remainder;
        end
    end

    assign difference = operand - {divisor[WIDTH-1], divisor};
    assign fits       = !difference[WIDTH];

    // remainder, divisor and quotient
    always_ff @(posedge clk) begin
        if (load_numerator) begin
            remainder <= {numerator[WIDTH-1], numerator};
        end else if (subtract || swap) begin
            remainder <= difference;
        end else if (step) begin
            remainder <= fits ? difference : operand;
        end

        if (load_denominator) begin
            divisor <= denominator;
        end else if (swap) begin
            divisor <= remainder[WIDTH-1:0];
        end

        if (step) begin
            quotient <= {quotient[QUOTIENT_BITS-2:0], fits};
        end
    end

endmodule
