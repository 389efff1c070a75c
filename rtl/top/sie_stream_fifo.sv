// ==========================================================================
// sie_stream_fifo.sv: two-clock beat FIFO from fabric to core
// ==========================================================================

module sie_stream_fifo (
    input  logic         scan_en,

    input  logic         clk_fab,
    input  logic         fab_rst_n,
    input  logic         write_valid,
    input  logic [255:0] write_data,
    input  logic         write_last,
    output logic         fab_room,
    output logic         fab_ready,
    output logic         fab_clearing,

    input  logic         clk_core,
    input  logic         core_rst_n,
    input  logic         read_take,
    output logic         read_valid,
    output logic [255:0] read_data,
    output logic         read_last,
    output logic         fabric_abort
);

    logic       fab_zero;
    logic       fab_hold_n;
    logic       core_clearing;
    logic       core_zero;
    logic       core_hold_n;
    logic       core_ready;

    logic       clk_write_pointer;
    logic [6:0] write_pointer;
    logic [6:0] write_pointer_gray;
    logic [6:0] write_pointer_next;
    logic [6:0] read_pointer_copy_gray;
    logic [6:0] read_pointer_copy;
    logic [6:0] occupancy;
    logic       write_enable;

    logic       clk_read_pointer;
    logic [6:0] read_pointer;
    logic [6:0] read_pointer_gray;
    logic [6:0] read_pointer_next;
    logic [6:0] write_pointer_copy_gray;
    logic [6:0] write_pointer_copy;
    logic       empty;
    logic       read_enable;
    logic       read_valid_q;

    // The tlast bit of each entry, written on clk_fab and read on clk_core
    // under the same pointer protection as the memories
    logic [63:0] last_column;

    function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
        logic [6:0] binary;
        binary[6] = gray[6];
        for (int i = 5; i >= 0; i--) begin
            binary[i] = binary[i + 1] ^ gray[i];
        end
        return binary;
    endfunction

    // ----------------------------------------------------------------------
    // Clear handshake
    // ----------------------------------------------------------------------

    sie_fifo_clear u_clear (
        .clk_fab       (clk_fab),
        .fab_rst_n     (fab_rst_n),
        .fab_clearing  (fab_clearing),
        .fab_zero      (fab_zero),
        .fab_hold_n    (fab_hold_n),
        .fab_ready     (fab_ready),
        .clk_core      (clk_core),
        .core_rst_n    (core_rst_n),
        .core_clearing (core_clearing),
        .core_zero     (core_zero),
        .core_hold_n   (core_hold_n),
        .core_ready    (core_ready),
        .fabric_abort  (fabric_abort)
    );

    // ----------------------------------------------------------------------
    // Write side
    // ----------------------------------------------------------------------

    assign write_enable       = write_valid & !fab_clearing;
    assign write_pointer_next = write_pointer + 7'd1;

    // Pointers are off the plain resets: only the clear handshake zeroes them
    sie_clock_gate u_write_pointer_gate (
        .clk       (clk_fab),
        .enable    (fab_zero || write_enable),
        .scan_en   (scan_en),
        .clk_gated (clk_write_pointer)
    );

    always_ff @(posedge clk_write_pointer) begin
        if (fab_zero) begin
            write_pointer      <= 7'd0;
            write_pointer_gray <= 7'd0;
        end else begin
            write_pointer      <= write_pointer_next;
            write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    always_ff @(posedge clk_fab) begin
        if (write_enable) begin
            last_column[write_pointer[5:0]] <= write_last;
        end
    end

    sie_sync2 #(.WIDTH(7)) u_read_pointer_sync (
        .clk      (clk_fab),
        .rst_n    (fab_hold_n),
        .async_in (read_pointer_gray),
        .sync_out (read_pointer_copy_gray)
    );

    always_ff @(posedge clk_fab) begin
        if (!fab_hold_n) begin
            read_pointer_copy <= 7'd0;
        end else begin
            read_pointer_copy <= gray_to_binary(read_pointer_copy_gray);
        end
    end

    // Room for the beat in the input register, the one accepted at this edge
    // and one more, because fetch_tready is a register
    assign occupancy = write_pointer - read_pointer_copy;
    assign fab_room  = occupancy < 7'd62;

    // ----------------------------------------------------------------------
    // Memories
    // ----------------------------------------------------------------------

    for (genvar k = 0; k < 4; k++) begin : g_memory
        sie_mem_regfile_64x64 u_memory (
            .scan_en       (scan_en),
            .write_clk     (clk_fab),
            .write         (write_enable),
            .write_address (write_pointer[5:0]),
            .write_data    (write_data[64 * k +: 64]),
            .read_clk      (clk_core),
            .read          (read_enable),
            .read_address  (read_pointer[5:0]),
            .read_data     (read_data[64 * k +: 64])
        );
    end

    // ----------------------------------------------------------------------
    // Read side
    // ----------------------------------------------------------------------

    sie_sync2 #(.WIDTH(7)) u_write_pointer_sync (
        .clk      (clk_core),
        .rst_n    (core_hold_n),
        .async_in (write_pointer_gray),
        .sync_out (write_pointer_copy_gray)
    );

    always_ff @(posedge clk_core) begin
        if (!core_hold_n) begin
            write_pointer_copy <= 7'd0;
        end else begin
            write_pointer_copy <= gray_to_binary(write_pointer_copy_gray);
        end
    end

    assign empty             = read_pointer == write_pointer_copy;
    assign read_enable       = core_ready & !empty & (!read_valid_q | read_take);
    assign read_pointer_next = read_pointer + 7'd1;

    sie_clock_gate u_read_pointer_gate (
        .clk       (clk_core),
        .enable    (core_zero || read_enable),
        .scan_en   (scan_en),
        .clk_gated (clk_read_pointer)
    );

    always_ff @(posedge clk_read_pointer) begin
        if (core_zero) begin
            read_pointer      <= 7'd0;
            read_pointer_gray <= 7'd0;
        end else begin
            read_pointer      <= read_pointer_next;
            read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    // The memory output holds while not read, so it serves as the beat
    // register; a clear cancels the beat it holds
    always_ff @(posedge clk_core) begin
        if (core_clearing) begin
            read_valid_q <= 1'b0;
        end else if (read_enable) begin
            read_valid_q <= 1'b1;
        end else if (read_take) begin
            read_valid_q <= 1'b0;
        end
    end

    always_ff @(posedge clk_core) begin
        if (read_enable) begin
            read_last <= last_column[read_pointer[5:0]];
        end
    end

    assign read_valid = read_valid_q & !core_clearing;

endmodule
