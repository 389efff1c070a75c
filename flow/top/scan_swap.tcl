# ==========================================================================
# scan_swap.tcl: plain flops to scan flops after the floorplan
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source $common_dir/scan.tcl
open_stage 4_grid $top_sdc

swap_scan_flops $scan_enable

# The scan flops are new instances, so their supply pins join the grid here
global_connect

set plain [lmap inst [[ord::get_db_block] getInsts] {
    expr {[regexp {^DFF} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] ? [$inst getName] : [continue]}
}]
if {[llength $plain]} {
    error "scan_swap.tcl: [llength $plain] flops without a scan twin, such as [lindex $plain 0]"
}

save_stage 5_scan_swap
