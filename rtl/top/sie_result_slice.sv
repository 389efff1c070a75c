// ==========================================================================
// sie_result_slice.sv: two-entry register slice on the result stream
// ==========================================================================

module sie_result_slice (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        queue_valid,
    input  logic [1:0]  queue_user,
    input  logic [56:0] queue_data,
    output logic        queue_ready,

    input  logic        result_rst_n,
    output logic [63:0] result_tdata,
    output logic        result_tvalid,
    output logic        result_tlast,
    output logic [1:0]  result_tuser,
    input  logic        result_tready
);

    // Port entry and the skid entry behind it
    logic        out_valid;
    logic [1:0]  out_user;
    logic [56:0] out_data;
    logic        skid_valid;
    logic [1:0]  skid_user;
    logic [56:0] skid_data;

    logic        out_load;
    logic        out_fill;
    logic [1:0]  next_user;
    logic [56:0] next_data;
    logic        clk_out;
    logic        clk_skid;

    // ----------------------------------------------------------------------
    // Handshake
    // ----------------------------------------------------------------------

    // The queue sees only a register, so result_tready ends at this module
    assign queue_ready = !skid_valid;

    // The port entry loads when it is empty or its beat leaves, and then
    // takes the skid entry first
    assign out_load  = !out_valid || result_tready;
    assign out_fill  = skid_valid || queue_valid;
    assign next_user = skid_valid ? skid_user : queue_user;
    assign next_data = skid_valid ? skid_data : queue_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            out_valid  <= !out_load || out_fill;
            skid_valid <= !out_load && out_fill;
        end
    end

    // ----------------------------------------------------------------------
    // Port entry
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_user <= 2'd0;
        end else if (out_load && out_fill) begin
            out_user <= next_user;
        end
    end

    // The gate opens whenever a beat waits, and result_tready only steers
    // the hold mux, to keep it off the gate's enable
    sie_clock_gate u_out_gate (
        .clk       (clk),
        .enable    (out_fill),
        .scan_en   (scan_en),
        .clk_gated (clk_out)
    );

    always_ff @(posedge clk_out) begin
        if (out_load) begin
            out_data <= next_data;
        end
    end

    // ----------------------------------------------------------------------
    // Skid entry
    // ----------------------------------------------------------------------

    // An empty skid entry copies every queue head. It counts as full only
    // when the port entry could not take that head.
    sie_clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (queue_valid && !skid_valid),
        .scan_en   (scan_en),
        .clk_gated (clk_skid)
    );

    always_ff @(posedge clk_skid) begin
        skid_user <= queue_user;
        skid_data <= queue_data;
    end

    // ----------------------------------------------------------------------
    // Result port
    // ----------------------------------------------------------------------

    // Valid is cut by the result port's own reset synchronizer, so it is low
    // from the second clk_core edge after rst_core_n falls without waiting
    // for the domain reset to clear out_valid
    assign result_tvalid = out_valid && result_rst_n;
    assign result_tlast  = result_tvalid;
    assign result_tuser  = out_user;
    assign result_tdata  = {out_data[56], 7'd0, out_data[55:0]};

endmodule
