# ==========================================================================
# leakage.tcl: lane LVT cells with setup slack swapped to RVT
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
open_stage_at 14_fill $lane_sdc $timing_corners
file mkdir $results/reports

extract_for_timing $results/reports/15_leakage.spef
follow_tree $lane_sdc

# Swaps stop 50 ps short of a miss, as the top's repair does, so that the
# lane's port paths keep what flat timing across the levels needs
set leakage_setup_margin  50
set leakage_corners_timed $timing_corners
set leakage_releases      $liberty_releases
source [file join [file dirname [info script]] .. common leakage.tcl]

save_stage 15_leakage
