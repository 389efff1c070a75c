# ==========================================================================
# check_floorplan.tcl: placed lane against floorplan and scan targets
# ==========================================================================

# CHECK_INPUT names a DEF to check in place of the placed database. Any
# failure ends the run with exit status 1.
source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source $common_dir/scan.tcl
source $common_dir/clock_gates.tcl
source $common_dir/spares.tcl

set input [expr {[info exists ::env(CHECK_INPUT)] ? $::env(CHECK_INPUT) : "$results/9_placed.odb"}]
if {[file extension $input] eq ".def"} {
    set read_physical 1
    source $common_dir/views.tcl
    read_def $input
} else {
    source $common_dir/views.tcl
    read_db $input
}
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
puts "check_floorplan: $input"

# An item that tb/pending lists under DESIGN_NAME stands open and
# does not fail the run. A listed item that passes fails, so that the row
# is removed.
set pending {}
if {[file exists tb/pending]} {
    set channel [open tb/pending r]
    foreach line [split [read $channel] \n] {
        if {[regexp {^([A-Za-z0-9_*.-]+)\s} $line -> key]} {
            lappend pending $key
        }
    }
    close $channel
}

set failures 0
proc verdict {name ok text} {
    set listed [expr {"${::design}_$name" in $::pending}]
    if {$ok && $listed} {
        set word FAIL
        append text ", listed in tb/pending as ${::design}_$name"
        incr ::failures
    } elseif {$ok} {
        set word PASS
    } elseif {$listed} {
        set word OPEN
    } else {
        set word FAIL
        incr ::failures
    }
    puts [format "%-12s %-5s %s" $name $word $text]
}
proc um {dbu} { [ord::get_db_block] dbuToMicrons $dbu }

# --------------------------------------------------------------------------
# Outline: the width in sites that the outline trials chose
# --------------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set built_sites [expr {[$core dx] / double($site_width)}]
set built_rows  [expr {[$core dy] / double($row_height)}]
set margin_ok [expr {[$core xMin] - [$die xMin] == [$block micronsToDbu $core_margin] && \
    [$die xMax] - [$core xMax] == [$block micronsToDbu $core_margin] && \
    [$core yMin] - [$die yMin] == [$block micronsToDbu $core_margin] && \
    [$die yMax] - [$core yMax] == [$block micronsToDbu $core_margin]}]
verdict outline [expr {$built_sites == $lane_outline_sites && $built_rows == $core_rows && $margin_ok}] \
    [format "%.3f x %.3f um, core %g sites by %g rows, planned %d by %d with %.3f um margins" \
        [um [$die dx]] [um [$die dy]] $built_sites $built_rows $lane_outline_sites $core_rows $core_margin]

# --------------------------------------------------------------------------
# Utilization: standard-cell area over core area less macro area
# --------------------------------------------------------------------------
# Taps, port buffers and repair move the placed area by about a point.
set util_tolerance 0.015
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set util [expr {$cell_area / ($core_area - $macro_area)}]
verdict utilization [expr {abs($util - $target_util) <= $util_tolerance}] \
    [format "%.1f%% (%.0f um2 of %.0f um2), target %.0f%% within %.1f points" \
        [expr {100 * $util}] $cell_area [expr {$core_area - $macro_area}] \
        [expr {100 * $target_util}] [expr {100 * $util_tolerance}]]

# --------------------------------------------------------------------------
# Macros: columns, orientations, pin edges and keep-out halos
# --------------------------------------------------------------------------
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set expected_macros 0
dict for {side column} $macro_columns {
    foreach inst $macros {
        set name [string map {\\ ""} [$inst getName]]
        if {![string match [dict get $column pattern] $name]} continue
        incr expected_macros
        set box [$inst getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set on_side [expr {$side eq "west" ? $centre < $middle : $centre > $middle}]
        set orient [$inst getOrient]
        set expected_orient {}
        foreach pattern $macro_stack_order orientation [dict get $column orientations] {
            if {[string match $pattern $name]} { set expected_orient $orientation }
        }
        set pin_x {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            lappend pin_x [[$iterm getBBox] xMin]
        }
        set pin_edge [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
        set facing [expr {$side eq "west" ? $pin_edge > $centre : $pin_edge < $centre}]
        verdict macro [expr {$on_side && $orient eq $expected_orient && $facing}] \
            "$name $side column, $orient (planned $expected_orient), pins toward the middle: [expr {$facing ? "yes" : "no"}]"
    }
}
set planned [expr {[dict size $macro_columns] * [llength $macro_stack_order]}]
verdict macros [expr {$expected_macros == [llength $macros] && [llength $macros] == $planned}] \
    "[llength $macros] macros, $expected_macros in their columns"

set halo [$block micronsToDbu $macro_halo]
set intruders {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set rb [$row getBBox]
        if {[$rb xMin] < $x1 && [$rb xMax] > $x0 && [$rb yMin] < $y1 && [$rb yMax] > $y0} {
            lappend intruders "row [$row getName]"
        }
    }
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
        set ob [$other getBBox]
        if {[$ob xMin] < $x1 && [$ob xMax] > $x0 && [$ob yMin] < $y1 && [$ob yMax] > $y0} {
            lappend intruders [string map {\\ ""} [$other getName]]
        }
    }
}
verdict halo [expr {![llength $intruders]}] \
    "[format %.1f $macro_halo] um keep-out round each macro: [llength $intruders] rows or cells inside [lrange $intruders 0 2]"

# --------------------------------------------------------------------------
# Pins: every signal port on the south edge, in corridor order
# --------------------------------------------------------------------------
set off_edge {}
set positions {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set pins [$term getBPins]
    if {![llength $pins]} {
        lappend off_edge "[$term getName] (unplaced)"
        continue
    }
    foreach pin $pins {
        foreach shape [$pin getBoxes] {
            if {[$shape yMin] != [$die yMin]} {
                lappend off_edge [$term getName]
            }
            dict set positions [$term getName] [$shape xMin]
        }
    }
}
verdict pins [expr {![llength $off_edge]}] \
    "[dict size $positions] ports, [llength $off_edge] off the south edge [lrange $off_edge 0 4]"

set group_x {}
foreach group $pin_groups {
    set xs {}
    foreach pattern $group {
        dict for {name x} $positions {
            if {[string match $pattern $name]} { lappend xs $x }
        }
    }
    lappend group_x [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
set in_order 1
for {set g 1} {$g < [llength $group_x]} {incr g} {
    if {[lindex $group_x $g 0] <= [lindex $group_x [expr {$g - 1}] 1]} { set in_order 0 }
}
verdict pin_order $in_order "[llength $pin_groups] port groups west to east without overlap"

# --------------------------------------------------------------------------
# Scan: three chains, stitched from scan_in[k] to scan_out[k]
# --------------------------------------------------------------------------
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} { incr scan_flops }
    if {[string match DFF* $master] && ![is_spare $inst]} { incr plain_flops }
}
set chained 0
set lengths {}
foreach scan_in $scan_in_ports scan_out $scan_out_ports {
    if {[catch {trace_scan_chain $scan_in $scan_out} chain]} {
        verdict chain 0 $chain
        continue
    }
    set last [lindex $chain end]
    set on_sync [is_sync_first_stage $last $sync_first_stages]
    verdict chain [expr {[llength $chain] > 0 && !$on_sync}] \
        "$scan_in -> $scan_out: [llength $chain] flops, last [plain_name $last]"
    incr chained [llength $chain]
    lappend lengths [llength $chain]
}
verdict chains [expr {[llength $lengths] == $scan_chains && $chained == $scan_flops && $plain_flops == 0}] \
    "[llength $lengths] of $scan_chains chains hold $chained of $scan_flops scan flops, $plain_flops plain flops left"

# --------------------------------------------------------------------------
# Spare cells: clusters on their grid, tied, fixed and out of scan
# --------------------------------------------------------------------------
check_spares [lane_spare_regions] $macro_halo [memory_gate_keepouts $macro_halo $memory_gate_limit] 0 \
    $spare_reach [list $clock_port] $scan_in_ports [expr {[file extension $input] eq ".def"}]

# --------------------------------------------------------------------------
# Routing layers: M1 to M6, supply pins on M6
# --------------------------------------------------------------------------
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {[$shape isVia]} continue
            if {[$layer getRoutingLevel] > $top_level} { lappend high "[$net getName] [$layer getName]" }
        }
    }
}
set supply_layers {}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level > $top_level} { lappend high "[$term getName] [[$shape getTechLayer] getName]" }
            if {[$term getSigType] in {POWER GROUND}} {
                lappend supply_layers [[$shape getTechLayer] getName]
            }
        }
    }
}
set setting_ok [expr {[lindex [split $signal_layers -] 1] eq $top_layer && [lindex [split $clock_layers -] 1] eq $top_layer}]
if {[file extension $input] ne ".def"} {
    set stored [$block getMaxRoutingLayer]
    set setting_ok [expr {$setting_ok && $stored == $top_level}]
}
verdict layers [expr {![llength $high] && $setting_ok}] \
    "signal and clock routing up to $top_layer, [llength $high] shapes above it [lrange $high 0 2]"
set supply_layers [lsort -unique $supply_layers]
verdict supply [expr {$supply_layers eq $top_layer}] "supply pins on [join $supply_layers {, }]"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
