# ==========================================================================
# bumps.tcl: bump arrays and their feed points on M9
# ==========================================================================

# --------------------------------------------------------------------------
# Straps of each rail on the top supply layer
# --------------------------------------------------------------------------
# Boxes {x0 y0 x1 y1} in um, by net
proc supply_straps {block} {
    set supply_top [lindex $::supply_layers end]
    set straps {}
    foreach net {VDD VSS} {
        dict set straps $net {}
        set supply [$block findNet $net]
        if {$supply eq "NULL"} {
            error "bumps.tcl: the layout has no net $net"
        }
        foreach swire [$supply getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_top} continue
                dict lappend straps $net [list [$block dbuToMicrons [$box xMin]] [$block dbuToMicrons [$box yMin]] \
                    [$block dbuToMicrons [$box xMax]] [$block dbuToMicrons [$box yMax]]]
            }
        }
        if {![llength [dict get $straps $net]]} {
            error "bumps.tcl: $net has no strap on $supply_top"
        }
    }
    return $straps
}

proc strap_centre {strap} { expr {([lindex $strap 0] + [lindex $strap 2]) / 2.0} }

# A bump is the top's when its centre lies in the L and its pad within
# the die's outer edges, and the notch holds the fetch engine's own.
proc in_notch {x y} {
    expr {$::outline_shape eq "L" && $x > $::notch_x && $y < $::notch_height}
}

# --------------------------------------------------------------------------
# Bump arrays over the straps
# --------------------------------------------------------------------------
# Returns a dict by net (VDD first) of {origin {x y} bumps N points
# {{layer x y} ..}}, the points source_step apart on each strap of the
# bump's rail under its pad. Every bump must find such a strap.
proc bump_arrays {straps} {
    set supply_top [lindex $::supply_layers end]
    foreach {layer width spacing pitch offset} $::grid_straps {
        if {$layer eq $supply_top} { set strap_pitch $pitch }
    }
    set vss_offset [expr {-$strap_pitch / 2}]
    set half [expr {$::bump_pad / 2}]

    # The L's VDD array starts on the westmost VDD strap from which no pad
    # of either array crosses the notch's west edge. pdngen stops the VSS
    # strap beside that edge at the notch's top, so a VSS pad across it
    # below the corner has no strap of its rail and feeds nothing. The
    # rectangle's VDD array starts on the VDD strap that centres its
    # columns best across the die's width.
    set vdd_x ""
    set strap_xs [lsort -real -unique [lmap strap [dict get $straps VDD] {strap_centre $strap}]]
    if {$::outline_shape eq "L"} {
        foreach x $strap_xs {
            set clear 1
            for {set column $x} {$column < $::notch_x + $::bump_pitch} {set column [expr {$column + $::bump_pitch}]} {
                foreach pad [list $column [expr {$column + $vss_offset}]] {
                    if {abs($pad - $::notch_x) < $half} { set clear 0 }
                }
            }
            if {$clear} {
                set vdd_x $x
                break
            }
        }
    } else {
        set columns [expr {int(floor(($::die_width - 2 * $half) / $::bump_pitch)) + 1}]
        set centred [expr {($::die_width - ($columns - 1) * $::bump_pitch) / 2.0}]
        set best ""
        foreach x $strap_xs {
            if {$x + $vss_offset - $half < 0} continue
            if {$best eq "" || abs($x - $centred) < $best} {
                set best [expr {abs($x - $centred)}]
                set vdd_x $x
            }
        }
    }
    if {$vdd_x eq ""} {
        error "bumps.tcl: no VDD strap starts a bump array that fits the outline"
    }
    set origins [dict create \
        VDD [list $vdd_x $::bump_row] \
        VSS [list [expr {$vdd_x + $vss_offset}] [expr {$::bump_row + $::bump_pitch / 2}]]]

    set arrays {}
    dict for {net origin} $origins {
        lassign $origin x0 y0
        set points {}
        set count 0
        for {set x $x0} {$x + $half <= $::die_width} {set x [expr {$x + $::bump_pitch}]} {
            for {set y $y0} {$y + $half <= $::die_height} {set y [expr {$y + $::bump_pitch}]} {
                if {$x - $half < 0 || $y - $half < 0 || [in_notch $x $y]} continue
                set under 0
                foreach strap [dict get $straps $net] {
                    lassign $strap sx0 sy0 sx1 sy1
                    set sx [strap_centre $strap]
                    if {$sx < $x - $half || $sx > $x + $half} continue
                    for {set step 0} {$step < round($::bump_pad / $::source_step)} {incr step} {
                        set py [expr {$y - $half + ($step + 0.5) * $::source_step}]
                        if {$py < $sy0 || $py > $sy1 || [in_notch $sx $py]} continue
                        lappend points [list $supply_top $sx $py]
                        incr under
                    }
                }
                if {!$under} {
                    error [format "bumps.tcl: the %s bump at %.1f %.1f has no %s strap of its rail under its pad" \
                        $net $x $y $supply_top]
                }
                incr count
            }
        }
        dict set arrays $net [dict create origin $origin bumps $count points $points]
    }
    return $arrays
}
