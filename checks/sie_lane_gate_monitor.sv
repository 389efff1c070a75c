// ==========================================================================
// sie_lane_gate_monitor.sv: staging macro access against its gated clock
// ==========================================================================

module sie_lane_gate_monitor #(
    parameter string MEMORY = ""
) (
    input logic clk,
    input logic rst_pin_n,
    input logic chip_enable,
    input logic memory_clock
);

    // Edges at the macro's own clock pin
    int unsigned memory_edges;

    always @(posedge memory_clock) begin
        memory_edges++;
    end

    clocking sample @(posedge clk);
        input rst_pin_n, chip_enable, memory_edges;
    endclocking

    // An access at one edge must have a memory clock edge at that edge, which
    // the count sampled at the next edge holds. Checking starts as for the
    // replicas, two edges after the reset pin is first seen low.
    bit          reset_seen;
    int unsigned reset_edges;
    bit          access;
    int unsigned edges_before;
    int unsigned checked_edges;
    int unsigned accesses;
    int unsigned closed;
    int unsigned unknown;

    always @(sample) begin
        if (access && sample.memory_edges == edges_before) begin
            closed++;
            if (closed <= 3) begin
                $error("lane rules: %s chip enable high on an edge its clock gate removed", MEMORY);
            end
        end
        access       = 1'b0;
        edges_before = sample.memory_edges;

        if (sample.rst_pin_n === 1'b0) begin
            reset_seen = 1'b1;
        end

        if (reset_seen && reset_edges < 2) begin
            reset_edges++;
        end else if (reset_seen) begin
            checked_edges++;
            if (sample.chip_enable === 1'b1) begin
                access = 1'b1;
                accesses++;
            end else if (sample.chip_enable !== 1'b0) begin
                unknown++;
                if (unknown <= 3) begin
                    $error("lane rules: %s chip enable is %b", MEMORY, sample.chip_enable);
                end
            end
        end
    end

    final begin
        $display("RULE gate %s: edges %0d, accesses %0d, closed %0d, unknown %0d", MEMORY, checked_edges, accesses, closed, unknown);
    end

endmodule
