# ==========================================================================
# global_place.tcl: timing-driven global placement
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
open_stage 6_scan_swap $lane_sdc

global_placement -timing_driven -routability_driven -density $place_density \
    -routability_target_rc_metric $place_route_target

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 7_global_place
