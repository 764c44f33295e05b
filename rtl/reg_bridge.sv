// ==============================================================================
// reg_bridge.sv: register transfer crossing between hclk and clk
// ==============================================================================

module reg_bridge (
    // fabric side
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        transfer_start,
    input  logic        transfer_write,
    input  logic [15:2] transfer_addr,
    input  logic [31:0] transfer_wdata,
    output logic        transfer_ready,
    output logic        transfer_done,
    output logic        transfer_error,
    output logic [31:0] transfer_rdata,
    output logic        core_running,

    // core side
    input  logic        clk,
    input  logic        rst_n,
    output logic        reg_valid,
    output logic        reg_write,
    output logic [15:2] reg_addr,
    output logic [31:0] reg_wdata,
    input  logic        reg_done,
    input  logic        reg_error,
    input  logic [31:0] reg_rdata
);

    typedef enum logic [2:0] {
        SETTLE  = 3'd0,
        RELEASE = 3'd1,
        READY   = 3'd2,
        REQUEST = 3'd3,
        DRAIN   = 3'd4
    } link_state_t;

    typedef enum logic [1:0] {
        RECOVER = 2'd0,
        IDLE    = 2'd1,
        ACCESS  = 2'd2,
        RESPOND = 2'd3
    } core_state_t;

    // fabric side
    link_state_t link_state;
    logic        request;
    logic        fabric_running;
    logic        held_write;
    logic [15:2] held_addr;
    logic [31:0] held_wdata;
    logic        acknowledge_sync;
    logic        drained_sync;
    logic        take_response;
    logic        abort_request;

    // core side
    core_state_t core_state;
    logic        acknowledge;
    logic        drained;
    logic        core_up;
    logic        response_error;
    logic [31:0] response_rdata;
    logic        request_sync;
    logic        fabric_running_sync;
    logic        take_request;

    // --------------------------------------------------------------------------
    // Synchronizers
    // --------------------------------------------------------------------------

    sync_2ff u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    sync_2ff u_fabric_running_sync (
        .clk (clk),
        .d   (fabric_running),
        .q   (fabric_running_sync)
    );

    sync_2ff u_acknowledge_sync (
        .clk (hclk),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    sync_2ff u_drained_sync (
        .clk (hclk),
        .d   (drained),
        .q   (drained_sync)
    );

    sync_2ff u_core_up_sync (
        .clk (hclk),
        .d   (core_up),
        .q   (core_running)
    );

    // --------------------------------------------------------------------------
    // Fabric side
    // --------------------------------------------------------------------------

    // After a fabric reset, requests wait until the core domain has shown
    // that it is idle and has seen the reset, so a transfer that reached the
    // core before the reset can never answer a later one.
    assign abort_request = (link_state == REQUEST) && !core_running;
    assign take_response = (link_state == REQUEST) && core_running && acknowledge_sync;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            link_state     <= SETTLE;
            request        <= 1'b0;
            fabric_running <= 1'b0;
            transfer_done  <= 1'b0;
        end else begin
            transfer_done <= take_response || abort_request;
            case (link_state)
                SETTLE: begin
                    if (drained_sync) begin
                        fabric_running <= 1'b1;
                        link_state     <= RELEASE;
                    end
                end
                RELEASE: begin
                    if (!drained_sync) begin
                        link_state <= READY;
                    end
                end
                READY: begin
                    if (transfer_start) begin
                        request    <= 1'b1;
                        link_state <= REQUEST;
                    end
                end
                REQUEST: begin
                    if (take_response || abort_request) begin
                        request    <= 1'b0;
                        link_state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (!acknowledge_sync) begin
                        link_state <= READY;
                    end
                end
                default: begin
                    link_state <= SETTLE;
                end
            endcase
        end
    end

    assign transfer_ready = (link_state == READY);

    // held transfer
    always_ff @(posedge hclk) begin
        if (transfer_start && transfer_ready) begin
            held_write <= transfer_write;
            held_addr  <= transfer_addr;
            held_wdata <= transfer_wdata;
        end
    end

    // response, sampled once the acknowledge is seen
    always_ff @(posedge hclk) begin
        if (take_response) begin
            transfer_error <= response_error;
            transfer_rdata <= response_rdata;
        end else if (abort_request) begin
            transfer_error <= 1'b1;
        end
    end

    // --------------------------------------------------------------------------
    // Core side
    // --------------------------------------------------------------------------

    assign take_request = (core_state == IDLE) && request_sync && fabric_running_sync;

    // A request still up after a core reset belongs to a transfer the fabric
    // side has answered with ERROR, so it is left to fall before any is taken.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_state  <= RECOVER;
            acknowledge <= 1'b0;
            drained     <= 1'b0;
            core_up     <= 1'b0;
            reg_valid   <= 1'b0;
        end else begin
            core_up   <= 1'b1;
            reg_valid <= take_request;
            drained   <= (core_state == IDLE) && !fabric_running_sync;
            case (core_state)
                RECOVER: begin
                    if (!request_sync) begin
                        core_state <= IDLE;
                    end
                end
                IDLE: begin
                    if (take_request) begin
                        core_state <= ACCESS;
                    end
                end
                ACCESS: begin
                    if (reg_done) begin
                        acknowledge <= 1'b1;
                        core_state  <= RESPOND;
                    end
                end
                RESPOND: begin
                    if (!request_sync) begin
                        acknowledge <= 1'b0;
                        core_state  <= IDLE;
                    end
                end
                default: begin
                    core_state <= RECOVER;
                end
            endcase
        end
    end

    // transfer, sampled once the request is seen
    always_ff @(posedge clk) begin
        if (take_request) begin
            reg_write <= held_write;
            reg_addr  <= held_addr;
            reg_wdata <= held_wdata;
        end
    end

    always_ff @(posedge clk) begin
        if (reg_done && (core_state == ACCESS)) begin
            response_error <= reg_error;
            response_rdata <= reg_rdata;
        end
    end

    // --------------------------------------------------------------------------
    // Assertions
    // --------------------------------------------------------------------------

    /* verilator lint_off SYNCASYNCNET */
    a_held_stable: assert property (@(posedge hclk) disable iff (!hresetn)
        (request && $past(request)) |-> $stable({held_write, held_addr, held_wdata}));

    a_done_per_valid: assert property (@(posedge clk) disable iff (!rst_n)
        reg_done |-> (core_state == ACCESS) && !reg_valid);

    a_start_when_ready: assert property (@(posedge hclk) disable iff (!hresetn)
        transfer_start |-> transfer_ready);
    /* verilator lint_on SYNCASYNCNET */

endmodule
