# ==========================================================================
# global_route.tcl: global routing on M2 to M6 and repair on its wires
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
open_stage_at 10_clock_tree $lane_sdc $timing_corners
file mkdir $results/reports

# Signals on M2 to M6 and clocks on M4 to M6. M1 holds only the cells' pins.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
foreach layer $route_upper_layers {
    set_global_routing_layer_adjustment $layer $route_upper_adjustment
}
file delete $results/reports/11_congestion.rpt
# Routes follow congestion alone. Routed by slack, the critical tenth of
# the nets took the shortest way through the merge region's busiest gcells
# and left one of them a track over.
global_route -critical_nets_percentage 0 -congestion_report_file $results/reports/11_congestion.rpt -verbose

estimate_parasitics -global_routing
follow_tree $lane_sdc
report_corners routed $timing_corners

# --------------------------------------------------------------------------
# Repair on the global routes
# --------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
set report $results/reports/11_congestion_repaired.rpt
file delete $report
global_route -end_incremental -congestion_report_file $report
check_placement -verbose

# Detailed routing starts only from routes with no gcell edge over its
# adjusted capacity
set overflow 0
if {[file exists $report]} {
    set channel [open $report r]
    set overflow [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
estimate_parasitics -global_routing
report_corners repaired $timing_corners
puts "global_route: $overflow gcell edges over capacity"
if {$overflow} {
    write_def $results/reports/11_overflow.def
    error "global_route.tcl: $overflow gcell edges over capacity, see $report"
}

report_clock_skew -digits 1
report_design_area

global_connect

save_stage 11_global_route
