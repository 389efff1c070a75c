# ==========================================================================
# spares.tcl: lane spare-cell clusters after global placement
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source $common_dir/clock_gates.tcl
source $common_dir/spares.tcl
open_stage 7_global_place $lane_sdc

set regions  [lane_spare_regions]
set keepouts [memory_gate_keepouts $macro_halo $memory_gate_limit]
set clusters [insert_spare_clusters $regions $macro_halo $keepouts]
set planned [tcl::mathop::+ {*}[lmap region $regions {lindex $region end}]]
if {$clusters != $planned} {
    error "spares.tcl: $clusters of $planned clusters placed"
}

# The spares' supply pins join the grid
global_connect

save_stage 7_1_spares
