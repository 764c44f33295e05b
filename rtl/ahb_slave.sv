// ==============================================================================
// ahb_slave.sv: AHB-Lite slave for the register port
// ==============================================================================

module ahb_slave (
    input  logic        hclk,
    input  logic        hresetn,

    input  logic        ahb_hsel,
    input  logic [15:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,

    output logic        transfer_start,
    output logic        transfer_write,
    output logic [15:2] transfer_addr,
    output logic [31:0] transfer_wdata,
    input  logic        transfer_ready,
    input  logic        transfer_done,
    input  logic        transfer_error,
    input  logic [31:0] transfer_rdata,
    input  logic        core_running
);

    typedef enum logic [2:0] {
        IDLE         = 3'd0,
        PENDING      = 3'd1,
        WAITING      = 3'd2,
        ERROR_FIRST  = 3'd3,
        ERROR_SECOND = 3'd4
    } state_t;

    localparam logic [1:0] NONSEQ = 2'b10;
    localparam logic [1:0] SEQ    = 2'b11;

    state_t      state;
    state_t      next_state;
    logic        active_trans;
    logic        address_phase;
    logic        bad_format;
    logic        write_q;
    logic [15:2] addr_q;

    // --------------------------------------------------------------------------
    // Address phase
    // --------------------------------------------------------------------------

    assign active_trans  = (ahb_htrans == NONSEQ) || (ahb_htrans == SEQ);
    assign address_phase = ahb_hsel && ahb_hready && active_trans;
    assign bad_format    = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'b00);

    always_ff @(posedge hclk) begin
        if (address_phase) begin
            write_q <= ahb_hwrite;
            addr_q  <= ahb_haddr[15:2];
        end
    end

    // --------------------------------------------------------------------------
    // Data phase
    // --------------------------------------------------------------------------

    always_comb begin
        next_state = state;
        case (state)
            IDLE,
            ERROR_SECOND: begin
                if (!address_phase) begin
                    next_state = IDLE;
                end else if (bad_format || !core_running) begin
                    next_state = ERROR_FIRST;
                end else begin
                    next_state = PENDING;
                end
            end
            PENDING: begin
                if (!core_running) begin
                    next_state = ERROR_FIRST;
                end else if (transfer_ready) begin
                    next_state = WAITING;
                end
            end
            WAITING: begin
                if (transfer_done) begin
                    next_state = transfer_error ? ERROR_FIRST : IDLE;
                end
            end
            ERROR_FIRST: begin
                next_state = ERROR_SECOND;
            end
            default: begin
                next_state = IDLE;
            end
        endcase
    end

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            state         <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
        end else begin
            state         <= next_state;
            ahb_hreadyout <= (next_state == IDLE) || (next_state == ERROR_SECOND);
            ahb_hresp     <= (next_state == ERROR_FIRST) || (next_state == ERROR_SECOND);
        end
    end

    // write data is held by the master until hreadyout rises
    assign transfer_start = (state == PENDING) && core_running && transfer_ready;
    assign transfer_write = write_q;
    assign transfer_addr  = addr_q;
    assign transfer_wdata = ahb_hwdata;
    assign ahb_hrdata     = transfer_rdata;

    // --------------------------------------------------------------------------
    // Assertions
    // --------------------------------------------------------------------------

    /* verilator lint_off SYNCASYNCNET */
    a_error_two_cycles: assert property (@(posedge hclk) disable iff (!hresetn)
        (ahb_hresp && !ahb_hreadyout) |=> (ahb_hresp && ahb_hreadyout));

    a_done_while_waiting: assert property (@(posedge hclk) disable iff (!hresetn)
        transfer_done |-> (state == WAITING));
    /* verilator lint_on SYNCASYNCNET */

endmodule
