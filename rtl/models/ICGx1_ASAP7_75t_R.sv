// ==========================================================================
// ICGx1_ASAP7_75t_R.sv: clock gate model for the project's own simulations
// ==========================================================================

// The kit's model drives its internal pins only under timing checks, so the
// project's simulator runs use this one. Sign-off brings its own.
module ICGx1_ASAP7_75t_R (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
