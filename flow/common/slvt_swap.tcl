# ==========================================================================
# slvt_swap.tcl: cells on short setup paths swapped to their SLVT twins
# ==========================================================================

# A twin has the same footprint and pins, so a swap needs no placement or
# routing. Each pass takes the worst path of every end under the margin at
# the setup corner and swaps its LVT and RVT cells, launch register
# included. Clock cells, spares, held cells and hold delay cells keep their
# masters, and so does a cell whose hold slack is under hold_floor, since a
# faster cell takes hold slack. The level's SLVT share may not pass
# max_share percent. A pass that finds no cell to swap, or a share at its
# cap, ends the swaps.
proc slvt_twin {master} {
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} {
        return ""
    }
    if {[get_lib_cells -quiet */$twin] eq ""} {
        return ""
    }
    return $twin
}

# Standard cells and SLVT cells of the block, taps, fill and decaps left out
proc slvt_counts {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
            continue
        }
        incr cells
        if {$flavor eq "SL"} { incr slvt }
    }
    return [list $cells $slvt]
}

proc slvt_share {} {
    lassign [slvt_counts] cells slvt
    return [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
}

proc swap_short_paths_to_slvt {corner margin hold_floor max_share {passes 6}} {
    set swapped 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set ends [find_timing_paths -path_delay max -corner $corner -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1]
        if {![llength $ends]} break
        set chosen {}
        foreach end $ends {
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} continue
                set cell [get_property $pin instance]
                set name [get_full_name $cell]
                if {[dict exists $chosen $name] || [string match spare_* $name]} continue
                set inst [sta::sta_to_db_inst $cell]
                if {[$inst isDoNotTouch]} continue
                set clocked 0
                foreach cell_pin [get_pins -of_objects $cell -filter "direction == output"] {
                    set clocked [expr {$clocked || [sta::is_clock $cell_pin]}]
                }
                if {$clocked} continue
                set master [[$inst getMaster] getName]
                if {[string match HB* $master]} continue
                set hold_slack INF
                foreach cell_pin [get_pins -of_objects $cell] {
                    set value [get_property $cell_pin slack_min]
                    if {[string is double -strict $value]} {
                        set hold_slack [expr {min($hold_slack, $value)}]
                    }
                }
                if {$hold_slack < $hold_floor} continue
                set twin [slvt_twin $master]
                if {$twin ne ""} {
                    dict set chosen $name [list $cell $twin]
                }
            }
        }
        if {![dict size $chosen]} break
        lassign [slvt_counts] cells slvt
        set room [expr {int(floor($max_share / 100.0 * $cells)) - $slvt}]
        if {$room <= 0} {
            puts "slvt_swap: the SLVT share is at its cap of $max_share%"
            break
        }
        set count 0
        dict for {name entry} $chosen {
            if {$count >= $room} break
            lassign $entry cell twin
            if {![replace_cell $cell $twin]} {
                error "slvt_swap.tcl: $name does not take $twin"
            }
            incr count
        }
        incr swapped $count
        puts [format "slvt_swap: pass %d, %d ends under %.1f ps, %d cells swapped, worst %.1f ps, SLVT %.1f%%" \
            $pass [llength $ends] $margin $count [worst_slack -max -corner $corner] [slvt_share]]
    }
    return $swapped
}
