# ==========================================================================
# fill.tcl: ECO 1 fill of the gaps beside the new cells
# ==========================================================================

source [file join [file dirname [info script]] .. .. flow common stage.tcl]
source [file join [file dirname [info script]] .. .. flow top settings.tcl]
source [file join [file dirname [info script]] .. .. flow top corners.tcl]
open_clocked_stage 2_route $top_sdc

# Only the gaps that the new cells left are empty, so only they take fill
filler_placement $filler_cells
global_connect
check_placement -verbose

lassign $route_layers bottom top
detailed_route -check_only -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $results/reports/3_fill_drc.rpt

save_stage 3_fill
