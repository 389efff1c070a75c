# ==========================================================================
# leakage.tcl: top LVT cells with setup slack swapped to RVT
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_clocked_stage 15_eco $top_sdc
extract_routed

# Worst slack and TNS of setup and hold at each corner
proc report_corners {label corners} {
    foreach corner $corners {
        puts [format "%s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, hold tns %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}

set leakage_setup_margin  $setup_margin
set leakage_corners_timed $corners
set leakage_releases      $releases
source [file join [file dirname [info script]] .. common leakage.tcl]

save_stage 16_leakage
