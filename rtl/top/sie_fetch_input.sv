// ==========================================================================
// sie_fetch_input.sv: fetch stream input register and ready
// ==========================================================================

module sie_fetch_input (
    input  logic         clk_fab,
    input  logic         rst_n,
    input  logic         rst_core_n,
    input  logic         test_mode,
    input  logic         scan_en,

    input  logic [255:0] fetch_tdata,
    input  logic         fetch_tvalid,
    input  logic         fetch_tlast,
    output logic         fetch_tready,

    input  logic         fifo_room,
    input  logic         fifo_ready,
    input  logic         fifo_clearing,
    output logic         write_valid,
    output logic [255:0] write_data,
    output logic         write_last
);

    logic core_alive;
    logic ready_q;
    logic accept;
    logic in_packet;
    logic discard;
    logic clk_beat;

    // Core reset seen on clk_fab, so that fetch_tready falls two or three
    // fabric edges after rst_core_n, before the clear request arrives
    sie_reset_sync u_core_reset_sync (
        .clk         (clk_fab),
        .rst_async_n (rst_core_n),
        .test_mode   (test_mode),
        .rst_sync_n  (core_alive)
    );

    // ----------------------------------------------------------------------
    // Ready and accept
    // ----------------------------------------------------------------------

    always_ff @(posedge clk_fab) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= fifo_ready & fifo_room;
        end
    end

    assign fetch_tready = ready_q & core_alive & rst_n;
    assign accept       = fetch_tvalid & fetch_tready;

    // ----------------------------------------------------------------------
    // Packet framing
    // ----------------------------------------------------------------------

    // A clear that cuts a packet leaves its remaining beats on the stream;
    // they are dropped through fetch_tlast, so the core restarts at a header
    always_ff @(posedge clk_fab) begin
        if (!rst_n) begin
            in_packet <= 1'b0;
        end else if (accept) begin
            in_packet <= !fetch_tlast;
        end
    end

    always_ff @(posedge clk_fab) begin
        if (!rst_n) begin
            discard <= 1'b0;
        end else if (fifo_clearing && in_packet) begin
            discard <= 1'b1;
        end else if (accept && fetch_tlast) begin
            discard <= 1'b0;
        end
    end

    // ----------------------------------------------------------------------
    // Input register
    // ----------------------------------------------------------------------

    always_ff @(posedge clk_fab) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= accept & !discard & !fifo_clearing;
        end
    end

    // The FIFO reads the beat only beside write_valid, so the register
    // loads only on an accepted beat
    sie_clock_gate u_beat_gate (
        .clk       (clk_fab),
        .enable    (accept),
        .scan_en   (scan_en),
        .clk_gated (clk_beat)
    );

    always_ff @(posedge clk_beat) begin
        write_data <= fetch_tdata;
        write_last <= fetch_tlast;
    end

endmodule
