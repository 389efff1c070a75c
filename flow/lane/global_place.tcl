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
# drivers are held in the middle of the channel, in bit order and one row
# above their ping pins. Held below the ping pins, a bit's tree was as short
# with its run up to pong at any column, and the router put every run on the
# west face, through the mouth of the gap where the read bits cross. One row
# up, the run is shortest at the driver's own column, and the router moves
# each run from there to the nearer face or over the nearer memory.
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
    set y [expr {[$core yMin] + int(($pin_y + $row_height - [$core yMin]) / $row_height) * $row_height}]
    $driver setOrient [dict get $row_orients $y]
    $driver setLocation $x $y
    $driver setPlacementStatus FIRM
    dict set held $bit $driver
}
puts "global_place: $bits write-data drivers held from\
    [format %.1f [$block dbuToMicrons $corridor_left]] um"

# --------------------------------------------------------------------------
# Read band along the column faces
# --------------------------------------------------------------------------
# Bit i of a list leaves ping and pong at the same distance from the gap
# between them, so every read-data multiplexer's pins straddle the gap and
# their wires cross it beside the faces. Cells are kept out there, so
# that the multiplexers spread into the channel and the crossings with them.
# The blockage is soft: the placer keeps cells out, and the legalizer may
# still use the strip, where the row end caps stand.
set read_low  [$core yMax]
set read_high [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    foreach iterm [$inst getITerms] {
        if {![string match rd_out* [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set read_low  [expr {min($read_low, [$box yMin])}]
        set read_high [expr {max($read_high, [$box yMax])}]
    }
}
set halo_dbu  [$block micronsToDbu $macro_halo]
set strip_dbu [$block micronsToDbu $read_strip_width]
foreach {x0 x1} [list [expr {$channel_left + $halo_dbu}] [expr {$channel_left + $halo_dbu + $strip_dbu}] \
                      [expr {$channel_right - $halo_dbu - $strip_dbu}] [expr {$channel_right - $halo_dbu}]] {
    create_blockage -region [lmap value [list $x0 $read_low $x1 $read_high] {$block dbuToMicrons $value}] -soft
}
puts [format "global_place: read band %.1f to %.1f um kept clear within %.1f um of each face" \
    [$block dbuToMicrons $read_low] [$block dbuToMicrons $read_high] $read_strip_width]

# The placer's own buffering and sizing are not kept: at 0.909 ns they
# added about 108 um2 of LVT and RVT cells before any SLVT was allowed.
# Timing is repaired behind the tree, where SLVT may take a failing path.
set seed_args [expr {$place_seed eq "" ? {} : [list -random_seed $place_seed]}]
global_placement -timing_driven -routability_driven -density $place_density \
    -routability_target_rc_metric $place_route_target -keep_resize_below_overflow 0 {*}$seed_args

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
