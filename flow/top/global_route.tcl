# ==========================================================================
# global_route.tcl: global routes on M2 to M7, repair on their wires
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_clocked_stage 10_repair $top_sdc

# Signals and clocks stay on M7 and below, so M8 and M9 carry only the
# supply. The notch is blocked on every layer by the outline.
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $results/reports
file delete $results/reports/11_congestion.rpt $results/reports/11_congestion_repaired.rpt
global_route -congestion_report_file $results/reports/11_congestion.rpt

estimate_parasitics -global_routing
report_corner_slacks

# Repair on the routes' wires, then the changed nets are routed again
global_route -start_incremental
repair_design
repair_setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/11_congestion_repaired.rpt
check_placement -verbose
global_connect

# Detailed routing starts only from routes with no gcell edge over its
# adjusted capacity; the router writes a report only where one is
set overflow 0
foreach report [glob -nocomplain $results/reports/11_congestion*.rpt] {
    set channel [open $report r]
    incr overflow [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
puts "global_route: $overflow gcell edges over capacity"
if {$overflow} {
    error "global_route.tcl: $overflow gcell edges over capacity, see $results/reports"
}

estimate_parasitics -global_routing
report_design_area
report_corner_slacks
report_tns
report_tns -min

save_stage 11_global_route
