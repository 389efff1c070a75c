# ==========================================================================
# final.tcl: final lane database, netlist, parasitics and DRC count
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common clock_gates.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
open_stage $final_source $lane_sdc
file mkdir $results/reports

check_placement -verbose
report_memory_gates $memory_gate_limit
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# The router's own checker over the whole lane, before anything is saved
drt::check_drc -output_file $results/reports/final_drc.rpt
set channel [open $results/reports/final_drc.rpt r]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "final: $markers DRC markers"
if {$markers} {
    error "final.tcl: $markers DRC markers, see $results/reports/final_drc.rpt"
}

save_stage final

# Netlist without the cells that have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $results/final.v

# Parasitics for the views and the top's flat timing, after the database is
# written, because extraction drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
