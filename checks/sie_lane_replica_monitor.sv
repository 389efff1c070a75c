// ==========================================================================
// sie_lane_replica_monitor.sv: one register copy against its original
// ==========================================================================

module sie_lane_replica_monitor #(
    parameter string ORIGINAL = "",
    parameter string COPY     = ""
) (
    input logic clk,
    input logic rst_pin_n,
    input logic original,
    input logic copy
);

    // Values as they stand just before each edge
    clocking sample @(posedge clk);
        input rst_pin_n, original, copy;
    endclocking

    // The lane registers its reset pin, so the registers take the reset at
    // the second edge after the pin is seen low. Comparison starts after it,
    // because a netlist run starts from unknown states.
    bit          reset_seen;
    int unsigned reset_edges;
    int unsigned compared;
    int unsigned ones;
    int unsigned differ;

    always @(sample) begin
        if (sample.rst_pin_n === 1'b0) begin
            reset_seen = 1'b1;
        end

        if (reset_seen && reset_edges < 2) begin
            reset_edges++;
        end else if (reset_seen) begin
            compared++;
            if (sample.original === 1'b1) begin
                ones++;
            end
            if (sample.copy !== sample.original) begin
                differ++;
                if (differ <= 3) begin
                    $error("lane rules: replica %s is %b where %s is %b", COPY, sample.copy, ORIGINAL, sample.original);
                end
            end
        end
    end

    final begin
        $display("RULE replica %s of %s: compared %0d, ones %0d, differ %0d", COPY, ORIGINAL, compared, ones, differ);
    end

endmodule
