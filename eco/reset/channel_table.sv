// ==============================================================================
// channel_table.sv: channel table macro model with enable timing check
// ==============================================================================

module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output wire [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    // --------------------------------------------------------------------------
    // Port select
    // --------------------------------------------------------------------------

    wire        port_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
    wire        port_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    wire        port_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    wire        port_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
    wire [8:0]  port_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [63:0] port_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    wire [63:0] port_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;

    // --------------------------------------------------------------------------
    // Array and read register
    // --------------------------------------------------------------------------

    logic [63:0] words [512];
    logic [63:0] read_word;
    wire  [63:0] merged = (words[port_addr] & ~port_bm) | (port_din & port_bm);

    // a read in the cycle of a write returns the merged word
    always @(posedge port_clk) begin
        if (port_men && port_wen) begin
            words[port_addr] <= merged;
            if (port_ren)
                read_word <= merged;
        end else if (port_men && port_ren) begin
            read_word <= words[port_addr];
        end
    end

    assign A_DOUT = read_word;

    // --------------------------------------------------------------------------
    // Enable timing
    // --------------------------------------------------------------------------

    // An enable may change in the time step of a rising clock edge, before or
    // after the edge in delta order, so each change is judged one picosecond
    // later against the time of the latest edge. Changes are judged only once
    // the clock has run, since a netlist's flops settle from random states at
    // time 0.
    realtime edge_time  = 0.0;
    bit      clock_seen = 1'b0;

    always @(posedge A_CLK) begin
        edge_time  = $realtime;
        clock_seen = 1'b1;
    end

    task automatic judge_change(input realtime change_time, input logic [2:0] enables);
        #0.001;
        if (edge_time != change_time)
            $error("channel table: A_MEN A_WEN A_REN changed to %b at %0.3f ns, between rising edges of A_CLK (last at %0.3f ns)",
                   enables, change_time, edge_time);
    endtask

    always @(A_MEN or A_WEN or A_REN) begin
        if (clock_seen && !A_BIST_EN) begin
            fork
                judge_change($realtime, {A_MEN, A_WEN, A_REN});
            join_none
        end
    end

endmodule
