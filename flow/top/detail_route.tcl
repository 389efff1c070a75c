# ==========================================================================
# detail_route.tcl: detailed routing on M2 to M7
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_clocked_stage 11_global_route $top_sdc

# The routes of the previous stage are in its database
lassign $route_layers bottom top
file mkdir $results/reports
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $results/reports/12_route_drc.rpt -verbose 1

check_placement -verbose
report_corner_slacks

save_stage 12_detail_route
