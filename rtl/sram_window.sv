// ==============================================================================
// sram_window.sv: lane window macro wrapper
// ==============================================================================

module sram_window (
    input  logic        clk,
    input  logic        a_men,
    input  logic        a_wen,
    input  logic [7:0]  a_addr,
    input  logic [31:0] a_din,
    input  logic        b_men,
    input  logic        b_ren,
    input  logic [7:0]  b_addr,
    output logic [31:0] b_dout
);

    logic [31:0] macro_b_dout;
    logic [31:0] a_dout_unused;

    // port A writes, port B reads
    RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (a_men),
        .A_WEN       (a_wen),
        .A_REN       (1'b0),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout_unused),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (b_men),
        .B_WEN       (1'b0),
        .B_REN       (b_ren),
        .B_ADDR      (b_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_b_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // output register at the macro pins
    always_ff @(posedge clk) begin
        b_dout <= macro_b_dout;
    end

endmodule
