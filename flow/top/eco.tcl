# ==========================================================================
# eco.tcl: repair rounds on the routed, filled top
# ==========================================================================

# Each round times the extracted wires and, where an end or a net misses,
# repairs in place and routes the touched nets again. A hold slack under
# the floor counts as a miss. A clean database passes through unchanged.
source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_clocked_stage 14_fill $top_sdc
lassign $route_layers bottom top

extract_routed
report_corner_slacks
set misses [timing_misses $eco_hold_floor]
puts "eco: $misses misses on the extracted wires"

for {set round 1} {$misses > 0 && $round <= $eco_rounds} {incr round} {
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc $results/reports/15_eco_drc_$round.rpt
    filler_placement $filler_cells
    global_connect

    extract_routed
    report_corner_slacks
    set misses [timing_misses $eco_hold_floor]
    puts "eco: round $round leaves $misses misses"
}

check_placement -verbose
report_design_area
report_tns
report_tns -min

save_stage 15_eco
