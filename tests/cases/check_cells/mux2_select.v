// ==============================================================================
// mux2_select.v: netlist of approved cells, to be accepted
// ==============================================================================

module mux2_select (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [1:0] data,
    input  wire       select,
    output wire       result
);

    wire chosen;
    wire held;

    sg13g2_mux2_1 u_select (
        .A0(data[0]),
        .A1(data[1]),
        .S(select),
        .X(chosen)
    );

    sg13g2_dfrbpq_1 u_hold (
        .CLK(clk),
        .D(chosen),
        .RESET_B(rst_n),
        .Q(held)
    );

    sg13g2_buf_2 u_drive (
        .A(held),
        .X(result)
    );

endmodule
