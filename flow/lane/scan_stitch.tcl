# ==========================================================================
# scan_stitch.tcl: three chains by location after global placement
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source $common_dir/scan.tcl
open_stage 7_1_spares $lane_sdc

# Spare flops (spare_*) stay out of the chains and their counts
set flops [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] ? $inst : [continue]}
}]
stitch_scan_chains $flops $scan_in_ports $scan_out_ports $sync_first_stages

# Each chain traced back from its scan input
set total 0
foreach scan_in $scan_in_ports scan_out $scan_out_ports {
    set chain [trace_scan_chain $scan_in $scan_out]
    puts "chain $scan_in -> $scan_out: [llength $chain] flops"
    incr total [llength $chain]
}
if {$total != [llength $flops]} {
    error "scan_stitch.tcl: chains hold $total of [llength $flops] scan flops"
}

save_stage 8_scan_stitch
