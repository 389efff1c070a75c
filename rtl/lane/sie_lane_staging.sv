// ==========================================================================
// sie_lane_staging.sv: ping-pong list memories of the lane
// ==========================================================================

module sie_lane_staging (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         stage_valid,
    input  logic         stage_half,
    input  logic         stage_list,
    input  logic [5:0]   stage_addr,
    input  logic [255:0] stage_data,

    input  logic         read_a_enable,
    input  logic         read_a_half,
    input  logic [5:0]   read_a_address,
    output logic [255:0] read_a_data,

    input  logic         read_b_enable,
    input  logic         read_b_half,
    input  logic [5:0]   read_b_address,
    output logic [255:0] read_b_data,

    input  logic         probe_enable,
    input  logic         probe_half,
    input  logic [5:0]   probe_address,
    output logic [255:0] probe_data
);

    // ----------------------------------------------------------------------
    // Memories
    // ----------------------------------------------------------------------

    // Memory index is 2 * list + half: list a ping, list a pong, list b
    // ping, list b pong. The probe unit and the merge never read list b at
    // the same time, so the probe port simply takes over the list b address.
    logic         memory_write  [4];
    logic         memory_read   [4];
    logic         memory_enable [4];
    logic [5:0]   memory_address[4];
    logic [255:0] memory_data   [4];

    for (genvar m = 0; m < 4; m++) begin : g_memory
        localparam logic LIST = 1'(m / 2);
        localparam logic HALF = 1'(m % 2);

        logic [5:0] read_address;

        assign memory_write[m] = stage_valid && (stage_list == LIST) && (stage_half == HALF);

        if (m < 2) begin : g_list_a
            assign memory_read[m] = read_a_enable && (read_a_half == HALF);
            assign read_address   = read_a_address;
        end else begin : g_list_b
            assign memory_read[m] = (read_b_enable && (read_b_half == HALF))
                                 || (probe_enable && (probe_half == HALF));
            assign read_address   = probe_enable ? probe_address : read_b_address;
        end

        // The enable also opens the macro's clock, so it must hold every
        // access, the probe unit's reads of list b included.
        assign memory_enable[m]  = memory_write[m] || memory_read[m];
        assign memory_address[m] = memory_write[m] ? stage_addr : read_address;

        sie_mem_64x256 u_memory (
            .clk        (clk),
            .scan_en    (scan_en),
            .enable     (memory_enable[m]),
            .write      (memory_write[m]),
            .address    (memory_address[m]),
            .write_data (stage_data),
            .read_data  (memory_data[m])
        );
    end

    // ----------------------------------------------------------------------
    // Read data select
    // ----------------------------------------------------------------------

    // Each reader sees the half it addressed on the previous edge, and the
    // selection holds until its next read, like the memory output itself.
    logic data_a_half;
    logic data_b_half;
    logic data_probe_half;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            data_a_half     <= 1'b0;
            data_b_half     <= 1'b0;
            data_probe_half <= 1'b0;
        end else begin
            if (read_a_enable) begin
                data_a_half <= read_a_half;
            end
            if (read_b_enable) begin
                data_b_half <= read_b_half;
            end
            if (probe_enable) begin
                data_probe_half <= probe_half;
            end
        end
    end

    assign read_a_data = data_a_half ? memory_data[1] : memory_data[0];
    assign read_b_data = data_b_half ? memory_data[3] : memory_data[2];
    assign probe_data  = data_probe_half ? memory_data[3] : memory_data[2];

endmodule
