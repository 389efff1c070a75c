# ==========================================================================
# fill.tcl: filler cells in every gap of the rows
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_clocked_stage 13_antenna $top_sdc

filler_placement $filler_cells
global_connect
check_placement -verbose

# The decaps carry M1 of their own beside the routed pins, so the router's
# checker runs again over the filled rows
lassign $route_layers bottom top
detailed_route -check_only -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $results/reports/14_fill_drc.rpt

save_stage 14_fill
