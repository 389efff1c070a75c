# ==========================================================================
# spares.tcl: top spare-cell clusters after global placement
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source $common_dir/clock_gates.tcl
source $common_dir/spares.tcl
open_stage 6_global_place $top_sdc

set regions  [top_spare_regions]
set keepouts [memory_gate_keepouts $memory_halo $memory_gate_limit]
set clusters [insert_spare_clusters $regions $memory_halo $keepouts]
if {abs($clusters - $spare_clusters) > $spare_count_slack} {
    error "spares.tcl: $clusters clusters placed, $spare_clusters planned within $spare_count_slack"
}

# The spares' supply pins join the grid
global_connect

save_stage 6_1_spares
