# ==========================================================================
# global_place.tcl: timing-driven global placement
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source $common_dir/clock_gates.tcl
open_stage 6_scan_swap $lane_sdc

# --------------------------------------------------------------------------
# Write-data drivers
# --------------------------------------------------------------------------
# A write-data driver costs the same wire anywhere in the box of its four
# memory pins, so the placer puts it on a column edge, and the bit's run up
# to the pong memory then follows that edge beside the read data. The
# drivers are held in the middle of the channel, in bit order and one pin
# span below their ping pins, so that each bit runs up the middle instead.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set channel_left  [$core xMin]
set channel_right [$core xMax]
set ping_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set box [$inst getBBox]
    if {[$box xMax] < $middle} {
        set channel_left [expr {max($channel_left, [$box xMax])}]
    } else {
        set channel_right [expr {min($channel_right, [$box xMin])}]
    }
    foreach iterm [$inst getITerms] {
        if {![regexp {^wd_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
        set pin_y [lindex [box_middle [$iterm getBBox]] 1]
        if {![dict exists $ping_pins $bit] || $pin_y < [lindex [dict get $ping_pins $bit] 1]} {
            dict set ping_pins $bit [list $iterm $pin_y]
        }
    }
}

set row_orients {}
foreach row [$block getRows] {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_ys [lsort -real [lmap {bit pin} $ping_pins {lindex $pin 1}]]
set pin_span [expr {[lindex $pin_ys end] - [lindex $pin_ys 0] + $row_height}]
set channel_width [expr {$channel_right - $channel_left}]
set corridor_left [expr {$channel_left + (1 - $write_driver_share) / 2 * $channel_width}]
set bits [dict size $ping_pins]
set held {}
dict for {bit pin} $ping_pins {
    lassign $pin iterm pin_y
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
        error "global_place.tcl: wd_in\[$bit\] has no cell driver"
    }
    set x [expr {$corridor_left + ($bit + 0.5) / $bits * $write_driver_share * $channel_width}]
    set x [expr {[$core xMin] + round(($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + int(($pin_y - $pin_span - [$core yMin]) / $row_height) * $row_height}]
    $driver setOrient [dict get $row_orients $y]
    $driver setLocation $x $y
    $driver setPlacementStatus FIRM
    dict set held $bit $driver
}
puts "global_place: $bits write-data drivers held from\
    [format %.1f [$block dbuToMicrons $corridor_left]] um"

global_placement -timing_driven -routability_driven -density $place_density \
    -routability_target_rc_metric $place_route_target

# The placer's timing repair may put a buffer between a held driver and the
# memories. The buffer goes beside the held driver, which keeps the run in
# the middle.
set moved 0
dict for {bit driver} $held {
    $driver setPlacementStatus PLACED
    set buffer [net_driver [[lindex [dict get $ping_pins $bit] 0] getNet]]
    if {$buffer eq $driver} continue
    lassign [$driver getLocation] x y
    $buffer setOrient [$driver getOrient]
    $buffer setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
    incr moved
}
puts "global_place: $moved write-data buffers moved beside their drivers"

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 7_global_place
