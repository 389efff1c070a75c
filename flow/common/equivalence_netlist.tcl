# ==========================================================================
# equivalence_netlist.tcl: netlist of a stage for the equivalence check
# ==========================================================================

# The scan outputs come off this copy as off the reference, because the RTL
# leaves them tied. Taps have no function and are left out.
source [file join [file dirname [info script]] stage.tcl]
set stage   $::env(EQUIV_STAGE)
set removed $::env(EQUIV_REMOVED)

uplevel #0 [list source $common_dir/views.tcl]
read_db $results/$stage.odb
set block [ord::get_db_block]

set count 0
foreach term [$block getBTerms] {
    foreach pattern $removed {
        if {[string match $pattern [$term getName]]} {
            $term disconnect
            odb::dbBTerm_destroy $term
            incr count
            break
        }
    }
}
puts "equivalence_netlist: $count ports removed"

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match TAPCELL* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $results/${stage}_equiv.v
