# ==========================================================================
# global_place.tcl: timing-driven global placement
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] metal_id.tcl]
open_stage 5_scan_swap $top_sdc

foreach tie [metal_id_ties [ord::get_db_block]] {
    [lindex $tie 2] setDoNotTouch 1
}

global_placement -timing_driven -routability_driven -density $place_density

# Metal-ID ties in one row beside the read-back
place_metal_id_row

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 6_global_place
