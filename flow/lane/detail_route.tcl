# ==========================================================================
# detail_route.tcl: detailed routing on M2 to M6
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
open_stage_at 11_global_route $lane_sdc $timing_corners
file mkdir $results/reports

detailed_route -output_drc $results/reports/12_detail_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_layer -verbose 1

# The database goes first, because extraction drops the router's patches
save_stage 12_detail_route

extract_for_timing $results/reports/12_detail_route.spef
follow_tree $lane_sdc
report_clock_skew -digits 1
report_corners extracted $timing_corners
