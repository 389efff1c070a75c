// ==========================================================================
// sie_mem_256x64.sv: cache bank wrapper, 256 words of 64 bits
// ==========================================================================

module sie_mem_256x64 (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         enable,
    input  logic         write,
    input  logic [7:0]   address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    logic clk_memory;

    // The macro's clock pin is charged on every edge, so it gets one only
    // when accessed
    sie_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .clk_gated (clk_memory)
    );

    fakeram_256x64 u_macro (
        .clk    (clk_memory),
        .ce_in  (enable),
        .we_in  (write),
        .addr_in(address),
        .wd_in  (write_data),
        .rd_out (read_data)
    );

endmodule
