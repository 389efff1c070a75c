# ==========================================================================
# scan_stitch.tcl: the top's four chains by location, one domain each
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source $common_dir/scan.tcl
open_stage 6_1_spares $top_sdc

# Scan flops by the clock that reaches them, through the clock gates too.
# Spare flops (spare_*) stay out of the chains and their counts.
set flops [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] ? $inst : [continue]}
}]
set assigned 0
dict for {clock ports} $scan_domains {
    set domain {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            lappend domain $inst
        }
    }
    lassign $ports scan_in scan_out
    puts "scan_stitch: [llength $domain] flops on $clock in [llength $scan_in] chains"
    stitch_scan_chains $domain $scan_in $scan_out $sync_first_stages
    incr assigned [llength $domain]
}
if {$assigned != [llength $flops]} {
    error "scan_stitch.tcl: chains take $assigned of [llength $flops] scan flops"
}

# Each chain traced back from its scan input
set total 0
dict for {clock ports} $scan_domains {
    foreach scan_in [lindex $ports 0] scan_out [lindex $ports 1] {
        set chain [trace_scan_chain $scan_in $scan_out]
        puts "chain $scan_in -> $scan_out on $clock: [llength $chain] flops"
        incr total [llength $chain]
    }
}
if {$total != [llength $flops]} {
    error "scan_stitch.tcl: chains hold $total of [llength $flops] scan flops"
}

save_stage 7_scan_stitch
