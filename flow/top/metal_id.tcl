# ==========================================================================
# metal_id.tcl: metal-ID tie row beside the read-back
# ==========================================================================

# The sixteen ties of sie_metal_id, as {bit side instance}, bit by bit with
# the high tie first
proc metal_id_ties {block} {
    set ties {}
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp {u_metal_id\.g_bit\[([0-9]+)\]\.u_tie_(high|low)$} $name -> bit side]} {
            lappend ties [list $bit $side $inst]
        }
    }
    lsort -command metal_id_order $ties
}

proc metal_id_order {a b} {
    set order [expr {[lindex $a 0] - [lindex $b 0]}]
    if {$order == 0} {
        set order [string compare [lindex $a 1] [lindex $b 1]]
    }
    return $order
}

# Input pins that a tie's output reaches
proc metal_id_readers {inst} {
    set readers {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend readers $load
            }
        }
    }
    return $readers
}

# Boxes {x0 x1} in a row's span that fixed cells and blockages take
proc metal_id_blocked {block row_box} {
    set blocked {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed] && ![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            lappend blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box xMax] + [$halo xMax]}]]
        } else {
            lappend blocked [list [$box xMin] [$box xMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
        lappend blocked [list [$box xMin] [$box xMax]]
    }
    return $blocked
}

# Site-aligned start of the free span of a row nearest centre_x, or ""
proc metal_id_free_span {block row width centre_x} {
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set blocked [metal_id_blocked $block $row_box]
    set start [expr {[$row_box xMin] + round(($centre_x - $width / 2.0 - [$row_box xMin]) / $site) * $site}]
    for {set offset 0} {$offset < [$row_box dx]} {incr offset $site} {
        foreach x [list [expr {$start + $offset}] [expr {$start - $offset}]] {
            if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
            set clear 1
            foreach span $blocked {
                if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return $x
            }
        }
    }
    return ""
}

# --------------------------------------------------------------------------
# Row of eight pairs
# --------------------------------------------------------------------------
# The pairs stand abutted in bit order in the free row span nearest the
# readers' centre, where a bit's wire can move from one tie to the other in
# M1 and M2. They are fixed and dont_touch from here on.
proc place_metal_id_row {} {
    set block [ord::get_db_block]
    set ties [metal_id_ties $block]
    if {[llength $ties] != 16} {
        error "place_metal_id_row: [llength $ties] metal-ID ties, 16 expected"
    }

    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set width 0
    foreach tie $ties {
        set inst [lindex $tie 2]
        incr width [[$inst getMaster] getWidth]
        foreach reader [metal_id_readers $inst] {
            lassign [[$reader getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {!$count} {
        error "place_metal_id_row: no metal-ID tie has a reader"
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]

    set best {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set dy [expr {abs([$row_box yMin] - $centre_y)}]
        if {[llength $best] && $dy >= [lindex $best 0]} continue
        set x [metal_id_free_span $block $row $width $centre_x]
        if {$x eq ""} continue
        set cost [expr {$dy + abs($x + $width / 2.0 - $centre_x)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $row $x]
        }
    }
    if {![llength $best]} {
        error "place_metal_id_row: no free span of [$block dbuToMicrons $width] um"
    }

    lassign $best cost row x
    set y [lindex [$row getOrigin] 1]
    foreach tie $ties {
        set inst [lindex $tie 2]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        incr x [[$inst getMaster] getWidth]
    }
    puts [format "metal_id: 16 ties in row %s from x %.3f um, y %.3f um, readers' centre %.1f, %.1f um" \
        [$row getName] [$block dbuToMicrons [expr {$x - $width}]] [$block dbuToMicrons $y] \
        [$block dbuToMicrons $centre_x] [$block dbuToMicrons $centre_y]]
}
