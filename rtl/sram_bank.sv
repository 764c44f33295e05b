// ==============================================================================
// sram_bank.sv: image bank macro wrapper
// ==============================================================================

module sram_bank (
    input  logic        clk,
    input  logic        a_men,
    input  logic        a_ren,
    input  logic [8:0]  a_addr,
    output logic [31:0] a_dout,
    input  logic        b_men,
    input  logic        b_wen,
    input  logic [8:0]  b_addr,
    input  logic [31:0] b_din
);

    logic [31:0] macro_a_dout;
    logic [31:0] b_dout_unused;

    // port A reads, port B writes
    RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (a_men),
        .A_WEN       (1'b0),
        .A_REN       (a_ren),
        .A_ADDR      (a_addr),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (b_men),
        .B_WEN       (b_wen),
        .B_REN       (1'b0),
        .B_ADDR      (b_addr),
        .B_DIN       (b_din),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout_unused),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // output register at the macro pins
    always_ff @(posedge clk) begin
        a_dout <= macro_a_dout;
    end

endmodule
