// ==========================================================================
// sie_mem_64x256.sv: staging memory wrapper, 64 words of 256 bits
// ==========================================================================

module sie_mem_64x256 (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         enable,
    input  logic         write,
    input  logic [5:0]   address,
    input  logic [255:0] write_data,
    output logic [255:0] read_data
);

    // The macro's view charges its clock pin on every edge, enabled or
    // not, so its clock runs only in the cycles that access it.
    logic clk_memory;

    sie_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .clk_gated (clk_memory)
    );

    fakeram7_64x256 u_macro (
        .clk    (clk_memory),
        .ce_in  (enable),
        .we_in  (write),
        .addr_in(address),
        .wd_in  (write_data),
        .rd_out (read_data)
    );

endmodule
