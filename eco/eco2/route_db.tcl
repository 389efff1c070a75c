# ==========================================================================
# route_db.tcl: ECO 2 routed database from the spliced DEF
# ==========================================================================

source [file join [file dirname [info script]] .. .. flow common stage.tcl]
source [file join [file dirname [info script]] .. .. flow top settings.tcl]
set read_physical 1
set read_timing 0
uplevel #0 [list source $common_dir/views.tcl]
read_def $::env(SPLICED_DEF)
set read_physical 0

# The block's routing layers are the flow's, which a DEF does not carry
set_routing_layers -signal $signal_layers -clock $clock_layers

# Nor does it carry the grid stage's supply rules or dont_touch
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set block [ord::get_db_block]
set channel [open $results/dont_touch.txt r]
set count 0
foreach line [split [read $channel] \n] {
    if {[llength $line] != 2} continue
    lassign $line kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
        error "route_db.tcl: $kind $name of the dont_touch list is missing"
    }
    $object setDoNotTouch true
    incr count
}
close $channel
puts "route: dont_touch set again on $count cells and nets"

source [file join [file dirname [info script]] .. .. flow top corners.tcl]
source_layout_settings
set ::clock_tree_built 1
read_constraints $top_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_clock_wires

# No cell can be added, so a setup or hold end that misses, or a hold end
# under the top's floor, stops here
extract_routed
report_corner_slacks
set misses [timing_misses $eco_hold_floor]
puts "route: $misses timing misses on the extracted wires"
if {$misses > 0} {
    error "route_db.tcl: $misses ends or nets miss after the change"
}

save_stage 2_route
