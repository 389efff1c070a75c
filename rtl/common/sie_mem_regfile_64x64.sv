// ==========================================================================
// sie_mem_regfile_64x64.sv: two-clock FIFO memory wrapper, 64x64
// ==========================================================================

module sie_mem_regfile_64x64 (
    input  logic        scan_en,

    input  logic        write_clk,
    input  logic        write,
    input  logic [5:0]  write_address,
    input  logic [63:0] write_data,

    input  logic        read_clk,
    input  logic        read,
    input  logic [5:0]  read_address,
    output logic [63:0] read_data
);

    logic clk_write;
    logic clk_read;

    // Each port gated on its own clock
    sie_clock_gate u_write_gate (
        .clk       (write_clk),
        .enable    (write),
        .scan_en   (scan_en),
        .clk_gated (clk_write)
    );

    sie_clock_gate u_read_gate (
        .clk       (read_clk),
        .enable    (read),
        .scan_en   (scan_en),
        .clk_gated (clk_read)
    );

    fakeregfile_64x64 u_macro (
        .wclk      (clk_write),
        .wen_in    (write),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk_read),
        .ren_in    (read),
        .raddr_in  (read_address),
        .rdata_out (read_data)
    );

endmodule
