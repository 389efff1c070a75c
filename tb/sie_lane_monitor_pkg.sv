// ==========================================================================
// sie_lane_monitor_pkg.sv: state shared by benches and lane monitors
// ==========================================================================

package sie_lane_monitor_pkg;

    localparam int LANES = 4;
    localparam int SLOTS = 4;

    // ----------------------------------------------------------------------
    // Set by the bench
    // ----------------------------------------------------------------------

    // Lane checks report only once the bench has seen its reset finish
    bit armed = 1'b0;

    // ----------------------------------------------------------------------
    // Filled by the checks
    // ----------------------------------------------------------------------

    // A simulator may go on after $error, so the benches also read this
    int reports = 0;

    // ----------------------------------------------------------------------
    // Filled by the monitors
    // ----------------------------------------------------------------------

    // One row for each bound lane instance, in the order they start. The
    // bench clears the round trips before the probes that it times.
    int    lanes_bound = 0;
    string lane_name [LANES];
    int    round_trip_worst [LANES][SLOTS];
    int    round_trip_count [LANES][SLOTS];

    function automatic int bind_lane(string name);
        int row;
        row = lanes_bound;
        if (row < LANES) begin
            lane_name[row] = name;
        end
        lanes_bound++;
        return row;
    endfunction

    function automatic void clear_round_trips();
        for (int lane = 0; lane < LANES; lane++) begin
            for (int slot = 0; slot < SLOTS; slot++) begin
                round_trip_worst[lane][slot] = 0;
                round_trip_count[lane][slot] = 0;
            end
        end
    endfunction

    function automatic void record_round_trip(int lane, int slot, int cycles);
        if (lane >= LANES) begin
            return;
        end
        round_trip_count[lane][slot]++;
        if (cycles > round_trip_worst[lane][slot]) begin
            round_trip_worst[lane][slot] = cycles;
        end
    endfunction

endpackage
