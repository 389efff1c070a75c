// ==========================================================================
// sie_config.sv: configuration registers and read-back
// ==========================================================================

module sie_config (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         write_enable,
    input  logic [7:0]   address,
    input  logic [31:0]  write_data,
    input  logic [3:0]   valid_clear,
    input  logic [3:0]   valid_set,
    input  logic [7:0]   epoch,

    output logic [31:0]  read_value,
    output logic         read_known,
    output logic         read_only,
    output logic [9:0]   degree_threshold,
    output logic [31:0]  range_base,
    output logic [127:0] slot_hub,
    output logic [3:0]   slot_valid
);

    localparam logic [7:0] ADDRESS_THRESHOLD  = 8'h00;
    localparam logic [7:0] ADDRESS_RANGE_BASE = 8'h01;
    localparam logic [7:0] ADDRESS_SLOT_VALID = 8'h08;
    localparam logic [7:0] ADDRESS_EPOCH      = 8'h09;
    localparam logic [7:0] ADDRESS_REVISION   = 8'h0A;

    // Major release in bits 15:8, minor release in bits 7:0. The minor
    // release comes from tie cells, so that a metal-only ECO can change it.
    localparam logic [23:0] REVISION_HIGH = 24'h00_0001;
    localparam logic [7:0]  REVISION_LOW  = 8'h05;

    logic       write_threshold;
    logic       write_range_base;
    logic       write_slot_hub;
    logic [3:0] slot_select;
    logic       clk_threshold;
    logic       clk_range_base;
    logic [7:0] revision_low;

    assign write_threshold  = write_enable && address == ADDRESS_THRESHOLD;
    assign write_range_base = write_enable && address == ADDRESS_RANGE_BASE;
    assign write_slot_hub   = write_enable && address[7:2] == 6'b000001;
    assign slot_select      = 4'b0001 << address[1:0];
    assign read_only        = address == ADDRESS_SLOT_VALID
                           || address == ADDRESS_EPOCH
                           || address == ADDRESS_REVISION;

    // ----------------------------------------------------------------------
    // Writable registers
    // ----------------------------------------------------------------------

    sie_clock_gate u_threshold_gate (
        .clk       (clk),
        .enable    (write_threshold || !rst_n),
        .scan_en   (scan_en),
        .clk_gated (clk_threshold)
    );

    always_ff @(posedge clk_threshold) begin
        if (!rst_n) begin
            degree_threshold <= 10'd512;
        end else if (write_data > 32'd512) begin
            degree_threshold <= 10'd512;
        end else begin
            degree_threshold <= write_data[9:0];
        end
    end

    sie_clock_gate u_range_base_gate (
        .clk       (clk),
        .enable    (write_range_base || !rst_n),
        .scan_en   (scan_en),
        .clk_gated (clk_range_base)
    );

    always_ff @(posedge clk_range_base) begin
        if (!rst_n) begin
            range_base <= 32'd0;
        end else begin
            range_base <= write_data;
        end
    end

    for (genvar s = 0; s < 4; s++) begin : g_slot_hub
        logic        clk_slot_hub;
        logic [31:0] hub;

        sie_clock_gate u_slot_hub_gate (
            .clk       (clk),
            .enable    ((write_slot_hub && slot_select[s]) || !rst_n),
            .scan_en   (scan_en),
            .clk_gated (clk_slot_hub)
        );

        always_ff @(posedge clk_slot_hub) begin
            if (!rst_n) begin
                hub <= 32'd0;
            end else begin
                hub <= write_data;
            end
        end

        assign slot_hub[32 * s +: 32] = hub;
    end

    // ----------------------------------------------------------------------
    // Slot valid bits
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= 4'd0;
        end else if (write_range_base) begin
            slot_valid <= 4'd0;
        end else if (write_slot_hub) begin
            slot_valid <= slot_valid & ~slot_select;
        end else begin
            slot_valid <= (slot_valid & ~valid_clear) | valid_set;
        end
    end

    // ----------------------------------------------------------------------
    // Read-back
    // ----------------------------------------------------------------------

    sie_metal_id #(
        .VALUE (REVISION_LOW)
    ) u_metal_id (
        .id (revision_low)
    );

    always_comb begin
        read_value = 32'd0;
        read_known = 1'b1;
        if (address == ADDRESS_THRESHOLD) begin
            read_value = {22'd0, degree_threshold};
        end else if (address == ADDRESS_RANGE_BASE) begin
            read_value = range_base;
        end else if (address[7:2] == 6'b000001) begin
            read_value = slot_hub[32 * address[1:0] +: 32];
        end else if (address == ADDRESS_SLOT_VALID) begin
            read_value = {28'd0, slot_valid};
        end else if (address == ADDRESS_EPOCH) begin
            read_value = {24'd0, epoch};
        end else if (address == ADDRESS_REVISION) begin
            read_value = {REVISION_HIGH, revision_low};
        end else begin
            read_known = 1'b0;
        end
    end

endmodule
