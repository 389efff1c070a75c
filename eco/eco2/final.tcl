# ==========================================================================
# final.tcl: ECO 2 final database, DEF and netlist
# ==========================================================================

source [file join [file dirname [info script]] .. .. flow common stage.tcl]
source [file join [file dirname [info script]] .. .. flow top settings.tcl]
source [file join [file dirname [info script]] .. .. flow common clock_gates.tcl]
uplevel #0 [list source $common_dir/views.tcl]
read_db $results/2_route.odb
report_memory_gates $memory_gate_limit

# The netlist leaves out taps and fillers, which have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
            || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells [lsort -unique $physical] $results/final.v
save_stage final
