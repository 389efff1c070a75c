// ==========================================================================
// scan_chain_check.sv: shifts a pattern through one scan chain
// ==========================================================================

`timescale 1ns / 1ps

module scan_chain_check #(
    parameter int INDEX        = 0,
    parameter int PATTERN_BITS = 256,
    parameter int WINDOW_BITS  = 128
) (
    input  logic clk,
    output logic scan_in,
    input  logic scan_out,
    output logic done,
    output logic passed
);

    int   length;
    int   invert;
    int   total;
    int   mismatches;
    int   unknowns;
    int   measured_length;
    int   measured_invert;
    logic sent[];
    logic seen[];

    // Length and polarity at which the last WINDOW_BITS outputs follow the
    // pattern, or -1 where none does
    function automatic void measure();
        measured_length = -1;
        measured_invert = -1;
        for (int delay = 1; delay <= total - WINDOW_BITS + 1 && measured_length < 0; delay++) begin
            for (int polarity = 0; polarity < 2 && measured_length < 0; polarity++) begin
                bit same = 1'b1;
                for (int cycle = total - WINDOW_BITS; cycle < total; cycle++) begin
                    if (seen[cycle] !== (sent[cycle - delay + 1] ^ polarity[0])) begin
                        same = 1'b0;
                        break;
                    end
                end
                if (same) begin
                    measured_length = delay;
                    measured_invert = polarity;
                end
            end
        end
    endfunction

    function automatic string sense(int polarity);
        return polarity == 1 ? "inverting" : polarity == 0 ? "not inverting" : "no polarity";
    endfunction

    initial begin
        scan_in = 1'b0;
        done    = 1'b0;
        passed  = 1'b0;
        if (!$value$plusargs($sformatf("chain_%0d_length=%%d", INDEX), length) ||
            !$value$plusargs($sformatf("chain_%0d_invert=%%d", INDEX), invert)) begin
            $display("FAIL  chain %0d: no expected length and polarity given", INDEX);
            done = 1'b1;
        end else begin
            total = length + PATTERN_BITS;
            sent  = new[total];
            seen  = new[total];

            // Data changes on the falling edge, away from the capturing edge
            for (int cycle = 0; cycle < total; cycle++) begin
                @(negedge clk);
                sent[cycle] = 1'($urandom_range(1, 0));
                scan_in     = sent[cycle];
                @(posedge clk);
                #1;
                seen[cycle] = scan_out;
            end

            // After edge c + 1 the last flop holds the bit sent in cycle c - length + 1
            mismatches = 0;
            unknowns   = 0;
            for (int cycle = length - 1; cycle < total; cycle++) begin
                if (cycle < 0) continue;
                if ($isunknown(seen[cycle])) begin
                    unknowns++;
                end else if (seen[cycle] !== (sent[cycle - length + 1] ^ invert[0])) begin
                    mismatches++;
                end
            end
            measure();

            passed = invert >= 0 && length > 0 && mismatches == 0 && unknowns == 0;
            if (passed) begin
                $display("PASS  chain %0d: scan_in[%0d] to scan_out[%0d], %0d flops, %s, %0d pattern bits",
                         INDEX, INDEX, INDEX, length, sense(invert), PATTERN_BITS);
            end else if (invert < 0) begin
                $display("FAIL  chain %0d: broken in the netlist after %0d flops, %0d unknown at scan_out[%0d]",
                         INDEX, length, unknowns, INDEX);
            end else begin
                $display("FAIL  chain %0d: expected %0d flops %s, %0d bits wrong, %0d unknown, measured %0d flops %s",
                         INDEX, length, sense(invert), mismatches, unknowns, measured_length,
                         sense(measured_invert));
            end
            done = 1'b1;
        end
    end

endmodule
