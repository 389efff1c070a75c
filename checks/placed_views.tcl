# ==========================================================================
# placed_views.tcl: netlist and estimated parasitics of a placed level
# ==========================================================================

# Stands in for the routed netlist and extracted SPEF until those exist.
# The parasitics are estimated from placement, and their file says so in
# its name. Taps have no function and are left out of the netlist.
source [file join [file dirname [info script]] .. flow common stage.tcl]
set def_file     $::env(PLACED_DEF)
set netlist_file $::env(PLACED_NETLIST)
set spef_file    $::env(PLACED_SPEF)

set read_physical 1
source $common_dir/views.tcl
read_def $def_file
source $platform/setRC.tcl

file mkdir [file dirname $netlist_file] [file dirname $spef_file]
estimate_parasitics -placement -spef_file $spef_file

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $netlist_file
puts "placed_views: $def_file to $netlist_file and $spef_file"
