// ==========================================================================
// sie_stage_register.sv: register stage in front of one lane
// ==========================================================================

module sie_stage_register (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         load_stage,
    input  logic         load_task,
    input  logic         half,
    input  logic         list,
    input  logic [5:0]   address,
    input  logic [255:0] payload,

    output logic         stage_valid,
    output logic         task_valid,
    output logic         half_q,
    output logic         list_q,
    output logic [5:0]   address_q,
    output logic [255:0] payload_q
);

    logic clk_payload;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            task_valid  <= 1'b0;
        end else begin
            stage_valid <= load_stage;
            task_valid  <= load_task;
        end
    end

    // The lane reads these only beside a valid bit, so they load only then
    sie_clock_gate u_payload_gate (
        .clk       (clk),
        .enable    (load_stage | load_task),
        .scan_en   (scan_en),
        .clk_gated (clk_payload)
    );

    always_ff @(posedge clk_payload) begin
        half_q    <= half;
        list_q    <= list;
        address_q <= address;
        payload_q <= payload;
    end

endmodule
