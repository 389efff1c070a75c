# ==========================================================================
# macro_rules.tcl: rules on the top's macros, for the floorplan and its check
# ==========================================================================

# Each proc returns a list of faults, one sentence each; an empty list
# passes. The floorplan stops on any, and the floorplan check reports them.
# The banks are found by query: every hardened block under the cache.

proc macro_rules_um {dbu} { [ord::get_db_block] dbuToMicrons $dbu }
proc macro_rules_name {inst} { string map {\\ ""} [$inst getName] }
proc macro_rules_box {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { macro_rules_um $value }
}

# Cache banks: a dict of slot -> bank -> instance, and the names of block
# instances under the cache that do not read as g_slot[s].g_bank[b]
proc cache_banks {} {
    set banks [dict create]
    set strays {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [macro_rules_name $inst]
        if {![string match $::bank_cache $name]} continue
        if {[regexp {g_slot\[([0-9]+)\]\.g_bank\[([0-9]+)\]\.} $name -> slot bank]} {
            dict set banks $slot $bank $inst
        } else {
            lappend strays $name
        }
    }
    list $banks $strays
}

# x of the mean signal pin of an instance, in um
proc macro_pin_edge {inst} {
    set xs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            set box [$iterm getBBox]
            lappend xs [macro_rules_um [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    if {![llength $xs]} { return {} }
    expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}
}

# Banks: four a slot, sixteen in all; each in its column with its
# orientation, its pin edge facing the slot's channel; the two banks of a
# column at the same x and at most bank_gap_limit apart; the west column
# wholly west of the east one.
proc bank_faults {} {
    lassign [cache_banks] banks strays
    set faults {}
    foreach name $strays {
        lappend faults "$name: a macro under the cache that is not a slot's bank"
    }
    set count 0
    dict for {slot row} $banks { incr count [dict size $row] }
    if {$count != 16 || [dict size $banks] != 4} {
        lappend faults "$count banks in [dict size $banks] slots, the cache has 16 in 4"
    }
    dict for {slot row} $banks {
        set columns [dict create]
        foreach {bank place} $::bank_places {
            lassign $place column level
            if {![dict exists $row $bank]} {
                lappend faults "slot $slot: bank $bank missing"
                continue
            }
            set inst [dict get $row $bank]
            set name [macro_rules_name $inst]
            lassign [macro_rules_box $inst] x0 y0 x1 y1
            set orient [$inst getOrient]
            set wanted [dict get $::bank_orients $column]
            set edge [macro_pin_edge $inst]
            if {$edge eq ""} {
                lappend faults "$name: no signal pins"
                continue
            }
            set facing [expr {$column eq "west" ? $edge > $x1 - 1.0 : $edge < $x0 + 1.0}]
            if {$orient ne $wanted || !$facing} {
                lappend faults [format "%s: %s with its pins at x %.3f, the %s column wants %s with its pin edge toward the channel" \
                    $name $orient $edge $column $wanted]
            }
            dict set columns $column $level [list $x0 $y0 $x1 $y1]
        }
        foreach column {west east} {
            if {![dict exists $columns $column upper] || ![dict exists $columns $column lower]} continue
            lassign [dict get $columns $column upper] ux0 uy0 ux1 uy1
            lassign [dict get $columns $column lower] lx0 ly0 lx1 ly1
            set gap [expr {$uy0 - $ly1}]
            if {abs($ux0 - $lx0) > 0.001 || abs($ux1 - $lx1) > 0.001 || $gap < -0.001 || $gap > $::bank_gap_limit + 0.001} {
                lappend faults [format "slot %s %s column: banks at x %.3f and %.3f, the lower one's top at %.3f and the upper one's bottom at %.3f; they must stand at most %.3f um apart" \
                    $slot $column $lx0 $ux0 $ly1 $uy0 $::bank_gap_limit]
            }
        }
        if {[dict exists $columns west upper] && [dict exists $columns east upper]} {
            set west_x1 [lindex [dict get $columns west upper] 2]
            set east_x0 [lindex [dict get $columns east upper] 0]
            if {$west_x1 >= $east_x0} {
                lappend faults [format "slot %s: west column ends at %.3f um, east of the east column's %.3f um" $slot $west_x1 $east_x0]
            }
        }
    }
    return $faults
}

# Overlaps: no two macros share area, and no macro enters another's halo,
# except that the two banks of a column count as one column with the halo
# around it. Lanes take the lane halo, memories the memory halo.
# Each macro is {name {x0 y0 x1 y1} halo}, in um.
proc macro_halo {master} {
    expr {[$master getName] eq $::lane_master ? $::lane_halo : $::memory_halo}
}
proc placed_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        lappend macros [list [macro_rules_name $inst] [macro_rules_box $inst] [macro_halo [$inst getMaster]]]
    }
    return $macros
}
proc pair_fault {a b} {
    lassign $a a_name a_box a_halo
    lassign $b b_name b_box b_halo
    lassign $a_box ax0 ay0 ax1 ay1
    lassign $b_box bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$dx > 0.001 && $dy > 0.001} {
        return [format "%s and %s overlap by %.3f x %.3f um" $a_name $b_name $dx $dy]
    }
    set gap [expr {-$dy}]
    set column [expr {abs($ax0 - $bx0) < 0.001 && abs($ax1 - $bx1) < 0.001 &&
                      $gap > -0.001 && $gap < $::bank_gap_limit + 0.001}]
    if {$column} { return {} }
    set halo [expr {max($a_halo, $b_halo)}]
    if {$dx > -$halo + 0.001 && $dy > -$halo + 0.001} {
        return [format "%s and %s stand %.3f um apart, inside the %.1f um halo" \
            $a_name $b_name [expr {-min($dx, $dy)}] $halo]
    }
    return {}
}

# Every pair among the placed macros
proc macro_overlap_faults {} {
    set macros [placed_macros]
    set faults {}
    set count [llength $macros]
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set fault [pair_fault [lindex $macros $i] [lindex $macros $j]]
            if {$fault ne ""} { lappend faults $fault }
        }
    }
    return $faults
}

# A macro about to be placed against those already placed
proc placement_faults {name box halo} {
    set faults {}
    foreach placed [placed_macros] {
        if {[lindex $placed 0] eq $name} continue
        set fault [pair_fault [list $name $box $halo] $placed]
        if {$fault ne ""} { lappend faults $fault }
    }
    return $faults
}
