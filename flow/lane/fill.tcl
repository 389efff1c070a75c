# ==========================================================================
# fill.tcl: decap and filler cells in every gap of the rows
# ==========================================================================

# The taps stay where they are. Every site left free in a row gets a cell,
# because the DRC deck expects filled rows.
source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
open_stage 13_antenna $lane_sdc

filler_placement $fill_cells
check_placement -verbose
global_connect

# Gaps that are left would show here
set block [ord::get_db_block]
set core [$block getCoreArea]
set used 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    incr used [expr {[$box dx] * [$box dy]}]
}
set halo [$block micronsToDbu $macro_halo]
set rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    incr rows [expr {[$box dx] * [$box dy]}]
}
puts [format "fill: cells cover %.2f%% of the row area" [expr {100.0 * $used / $rows}]]
if {$used < $rows} {
    error "fill.tcl: [expr {$rows - $used}] dbu2 of the rows left empty"
}

save_stage 14_fill
