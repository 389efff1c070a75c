# ==========================================================================
# global_place.tcl: timing-driven global placement
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
open_stage 5_scan_swap $top_sdc

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 6_global_place
