// ==========================================================================
// sie_metal_id.sv: metal-programmable identifier bits
// ==========================================================================

module sie_metal_id #(
    parameter logic [7:0] VALUE = 8'h00
) (
    output logic [7:0] id
);

    // Each bit has a high and a low tie side by side, and a metal-only ECO
    // changes the bit by moving its wire from one to the other. Synthesis
    // and layout hold all sixteen cells.
    for (genvar index = 0; index < 8; index++) begin : g_bit
        logic high;
        logic low;

        TIEHIx1_ASAP7_75t_R u_tie_high (
            .H (high)
        );

        TIELOx1_ASAP7_75t_R u_tie_low (
            .L (low)
        );

        assign id[index] = VALUE[index] ? high : low;
    end

endmodule
