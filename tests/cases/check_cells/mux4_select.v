// ==============================================================================
// mux4_select.v: netlist with a 4-input multiplexer, to be refused
// ==============================================================================

module mux4_select (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [3:0] data,
    input  wire [1:0] select,
    output wire       result
);

    wire chosen;
    wire held;

    sg13g2_mux4_1 u_select (
        .A0(data[0]),
        .A1(data[1]),
        .A2(data[2]),
        .A3(data[3]),
        .S0(select[0]),
        .S1(select[1]),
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
