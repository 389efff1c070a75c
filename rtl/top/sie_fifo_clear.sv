// ==========================================================================
// sie_fifo_clear.sv: stream FIFO clear handshake between clock domains
// ==========================================================================

module sie_fifo_clear (
    input  logic clk_fab,
    input  logic fab_rst_n,
    output logic fab_clearing,
    output logic fab_zero,
    output logic fab_hold_n,
    output logic fab_ready,

    input  logic clk_core,
    input  logic core_rst_n,
    output logic core_clearing,
    output logic core_zero,
    output logic core_hold_n,
    output logic core_ready,
    output logic fabric_abort
);

    // Channel A is started by a core reset, channel B by a fabric reset.
    // Each is a four-phase request and acknowledge, every level held until
    // the other side has seen it.
    logic       core_request;
    logic       core_acknowledge;
    logic       fab_request;
    logic       fab_acknowledge;

    logic       core_request_seen;
    logic       core_acknowledge_seen;
    logic       fab_request_seen;
    logic       fab_acknowledge_seen;

    logic [1:0] fab_settle;
    logic [1:0] core_settle;

    // ----------------------------------------------------------------------
    // Fabric side
    // ----------------------------------------------------------------------

    sie_sync2 u_core_request_sync (
        .clk      (clk_fab),
        .rst_n    (fab_rst_n),
        .async_in (core_request),
        .sync_out (core_request_seen)
    );

    sie_sync2 u_core_acknowledge_sync (
        .clk      (clk_fab),
        .rst_n    (fab_rst_n),
        .async_in (core_acknowledge),
        .sync_out (core_acknowledge_seen)
    );

    // The write pointer stays put until the core has answered, so the core
    // never samples a jump of several Gray bits.
    always_ff @(posedge clk_fab) begin
        if (!fab_rst_n) begin
            fab_request     <= 1'b1;
            fab_acknowledge <= 1'b0;
        end else begin
            if (core_acknowledge_seen) begin
                fab_request <= 1'b0;
            end
            fab_acknowledge <= core_request_seen;
        end
    end

    assign fab_zero     = (fab_request & core_acknowledge_seen) | core_request_seen;
    assign fab_clearing = !fab_rst_n | fab_request | fab_acknowledge
                        | core_request_seen | core_acknowledge_seen;

    // Read pointer copy held at zero while clearing, then three cycles to
    // reload it through the synchronizer and the Gray decode
    always_ff @(posedge clk_fab) begin
        if (fab_clearing) begin
            fab_hold_n <= 1'b0;
            fab_settle <= 2'd3;
        end else begin
            fab_hold_n <= 1'b1;
            if (fab_hold_n && fab_settle != 2'd0) begin
                fab_settle <= fab_settle - 2'd1;
            end
        end
    end

    assign fab_ready = !fab_clearing & fab_hold_n & (fab_settle == 2'd0);

    // ----------------------------------------------------------------------
    // Core side
    // ----------------------------------------------------------------------

    sie_sync2 u_fab_request_sync (
        .clk      (clk_core),
        .rst_n    (core_rst_n),
        .async_in (fab_request),
        .sync_out (fab_request_seen)
    );

    sie_sync2 u_fab_acknowledge_sync (
        .clk      (clk_core),
        .rst_n    (core_rst_n),
        .async_in (fab_acknowledge),
        .sync_out (fab_acknowledge_seen)
    );

    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            core_request     <= 1'b1;
            core_acknowledge <= 1'b0;
        end else begin
            if (fab_acknowledge_seen) begin
                core_request <= 1'b0;
            end
            core_acknowledge <= fab_request_seen;
        end
    end

    assign core_zero     = (core_request & fab_acknowledge_seen) | fab_request_seen;
    assign core_clearing = !core_rst_n | core_request | core_acknowledge
                         | fab_request_seen | fab_acknowledge_seen;

    // First cycle of a fabric-started clear, for the packet decoder
    assign fabric_abort  = fab_request_seen & !core_acknowledge;

    always_ff @(posedge clk_core) begin
        if (core_clearing) begin
            core_hold_n <= 1'b0;
            core_settle <= 2'd3;
        end else begin
            core_hold_n <= 1'b1;
            if (core_hold_n && core_settle != 2'd0) begin
                core_settle <= core_settle - 2'd1;
            end
        end
    end

    assign core_ready = !core_clearing & core_hold_n & (core_settle == 2'd0);

endmodule
