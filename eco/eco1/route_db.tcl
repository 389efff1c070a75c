# ==========================================================================
# route_db.tcl: ECO 1 routed database from its DEF
# ==========================================================================

source [file join [file dirname [info script]] .. .. flow common stage.tcl]
source [file join [file dirname [info script]] .. .. flow top settings.tcl]
set read_physical 1
set read_timing 0
uplevel #0 [list source $common_dir/views.tcl]
read_def $::env(ROUTED_DEF)
set read_physical 0

# A DEF does not carry the grid stage's supply rules, which fill needs
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
source [file join [file dirname [info script]] .. .. flow top corners.tcl]
source_layout_settings
set ::clock_tree_built 1
read_constraints $top_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_clock_wires

# Repair may add cells only, and none is planned: a setup or hold end
# that misses, or a hold end under the released top's floor, stops here.
extract_routed
report_corner_slacks
set misses [timing_misses $eco_hold_floor]
puts "route: $misses timing misses on the extracted wires"
if {$misses > 0} {
    error "route_db.tcl: $misses ends or nets miss after the change"
}

save_stage 2_route
