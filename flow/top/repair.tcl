# ==========================================================================
# repair.tcl: slew, setup and hold repair behind the tree
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_clocked_stage 9_clock_tree $top_sdc
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_corner_slacks
report_tns
report_tns -min

save_stage 10_repair
