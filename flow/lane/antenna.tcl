# ==========================================================================
# antenna.tcl: antenna check and repair on the detailed routes
# ==========================================================================

# The ASAP7 technology LEF states no antenna rules, so the check normally
# finds nothing. Any violation is mended with metal bridges, since the kit
# has no diode cell, and routed again.
source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
open_stage 12_1_eco $lane_sdc
file mkdir $results/reports

set violations [check_antennas -report_file $results/reports/13_antenna.rpt]
puts "antenna: $violations violations on the detailed routes"
if {$violations} {
    repair_antennas -jumper_only
    detailed_route -output_drc $results/reports/13_antenna_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer $top_layer -verbose 1
    set violations [check_antennas -report_file $results/reports/13_antenna.rpt]
    puts "antenna: $violations violations after repair"
    if {$violations} {
        error "antenna.tcl: $violations antenna violations left"
    }
}

save_stage 13_antenna
