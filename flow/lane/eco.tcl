# ==========================================================================
# eco.tcl: repair rounds on the detailed routes of the lane
# ==========================================================================

# The extracted wires are timed first, and the cells on setup paths short
# of the flow's margin are swapped to SLVT, which moves no wire. Where an
# end still falls short, or a hold end misses, each round repairs the cells
# in place and routes the touched nets again.
source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]
source [file join [file dirname [info script]] .. common slvt_swap.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
open_stage_at 12_detail_route $lane_sdc $timing_corners
file mkdir $results/reports
set bottom [lindex [split $signal_layers -] 0]

proc short_ends {} {
    set ends 0
    foreach corner $::timing_corners {
        incr ends [llength [find_timing_paths -path_delay max -corner $corner \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max $::setup_margin]]
        incr ends [llength [find_timing_paths -path_delay min -corner $corner \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    }
    return $ends
}

proc extract_routed {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
    follow_tree $::lane_sdc
}

extract_routed
report_corners "eco before" $timing_corners
set swapped [swap_short_paths_to_slvt SS $setup_margin [expr {$hold_margin + 10}] $eco_slvt_share]
puts "eco: $swapped cells swapped to SLVT"
report_corners "eco swapped" $timing_corners

for {set round 1} {$round <= $eco_rounds + 1} {incr round} {
    if {$round > 1} {
        extract_routed
        report_corners "eco round [expr {$round - 1}]" $timing_corners
    }
    set ends [short_ends]
    puts "eco: [expr {$round - 1}] rounds done, $ends ends under the setup margin or missing hold"
    if {!$ends || $round > $eco_rounds} break

    global_route -start_incremental
    repair_design
    repair_setup -setup_margin $setup_margin
    repair_hold $hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $results/reports/12_1_eco_drc_$round.rpt \
        -bottom_routing_layer $bottom -top_routing_layer $top_layer
}

save_stage 12_1_eco
