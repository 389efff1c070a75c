# ==========================================================================
# antenna.tcl: antenna check and repair on the routed wires
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_clocked_stage 12_detail_route $top_sdc

# The kit has no diode cell, so a violation is cured by metal bridges on
# the routed net and the router's own repair
file mkdir $results/reports
set violations [check_antennas -report_file $results/reports/13_antenna.rpt]
puts "antenna: $violations nets over the ratios after routing"
if {$violations > 0} {
    lassign $route_layers bottom top
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -bridge_antennas \
        -output_drc $results/reports/13_antenna_drc.rpt
    set violations [check_antennas -report_file $results/reports/13_antenna.rpt]
    if {$violations > 0} {
        error "antenna.tcl: $violations nets still over the ratios"
    }
}

save_stage 13_antenna
