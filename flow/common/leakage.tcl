# ==========================================================================
# leakage.tcl: LVT cells with setup slack swapped to RVT
# ==========================================================================

# Sourced by a level's leakage stage once the routed database is open and
# extracted, with leakage_setup_margin, hold_margin, leakage_corners_timed
# (the open timing corners) and leakage_releases (the kit's Liberty
# releases) set.

# --------------------------------------------------------------------------
# Leakage from the kit's tables
# --------------------------------------------------------------------------
# Each cell's leakage is the state average that the kit lists beside the
# per-state values. TT is no timing corner here, so both corners come from
# the Liberty files rather than from the timer.
proc liberty_leakage {corner} {
    set table {}
    foreach vt $::vt_list {
        dict for {group release} $::leakage_releases {
            set file [lindex [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*] 0]
            set channel [open $file rb]
            if {[file extension $file] eq ".gz"} {
                zlib push gunzip $channel
            }
            set text [read $channel]
            close $channel
            set cell ""
            foreach {match name value} [regexp -all -inline \
                    {\n\s*cell \(([^)]+)\)|leakage_power \(\) \{\s*value : ([-0-9.e+]+);\s*related_pg_pin : VDD;} $text] {
                if {$name ne ""} {
                    set cell $name
                } elseif {![dict exists $table $cell]} {
                    dict set table $cell $value
                }
            }
        }
    }
    return $table
}

# Standard-cell leakage in mW. Taps, fillers and decaps have no Liberty
# view, and the macros' and the lanes' leakage does not change here.
proc leakage_mw {table} {
    set total 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[dict exists $table [$master getName]]} {
            set total [expr {$total + [dict get $table [$master getName]]}]
        } elseif {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            error "leakage.tcl: the kit lists no leakage of [$master getName]"
        }
    }
    return [expr {$total * 1e-9}]
}

set leakage_corners {TT SS}
foreach corner $leakage_corners {
    dict set leakage_tables $corner [liberty_leakage $corner]
    dict set leakage_before $corner [leakage_mw [dict get $leakage_tables $corner]]
}
report_corners before $leakage_corners_timed

# --------------------------------------------------------------------------
# Floors
# --------------------------------------------------------------------------
# No check may end below its margin, or below its slack before the swaps
# where that is lower already.
foreach corner $leakage_corners_timed {
    dict set floors $corner max [expr {min($leakage_setup_margin, [worst_slack -max -corner $corner])}]
    dict set floors $corner min [expr {min($hold_margin, [worst_slack -min -corner $corner])}]
}

# Pins over a slew or load limit
proc limit_violators {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set pins {}
    foreach {line name} [regexp -all -inline -line {^(\S+)\s.*\(VIOLATED\)$} $text] {
        lappend pins $name
    }
    return [lsort -unique $pins]
}
set known_violators [limit_violators]

# --------------------------------------------------------------------------
# Candidates
# --------------------------------------------------------------------------
# Clock tree cells, clock gates and registers keep their LVT masters, so the
# tree's delays and loads do not move. Spares (spare_*) keep their RVT.
set swappable {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)L$} $master -> stem]
            || [regexp {^(TAPCELL|FILLER|DECAP)} $master] || [$inst isDoNotTouch]
            || [string match spare_* [$inst getName]]} {
        continue
    }
    set cell [sta::db_to_sta_inst $inst]
    set clocked 0
    foreach pin [get_pins -of_objects $cell] {
        set clocked [expr {$clocked || [sta::is_clock $pin]}]
    }
    if {!$clocked} {
        dict set swappable [get_full_name $cell] [list $cell $master ${stem}R]
    }
}

# An RVT cell is up to 1.41 times as slow as its LVT twin at SS, over the
# kit's tables for the cells in use at input slews up to 40 ps. A cell is
# taken when its worst setup slack covers the setup margin and 41% of its
# own delay. Cells that share a path add up, which the batches below catch.
set swap_slowdown 0.41
set candidates {}
dict for {name entry} $swappable {
    lassign $entry cell lvt rvt
    set slack INF
    foreach pin [get_pins -of_objects $cell] {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    set delay 0.0
    foreach edge [get_timing_edges -of_objects $cell] {
        foreach property {delay_max_rise delay_max_fall} {
            set value [get_property $edge $property]
            if {[string is double -strict $value]} {
                set delay [expr {max($delay, $value)}]
            }
        }
    }
    if {$slack > $leakage_setup_margin + $swap_slowdown * $delay} {
        lappend candidates [list $slack $name $cell $lvt $rvt]
    }
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "leakage: [llength $candidates] LVT cells with slack for RVT"

# --------------------------------------------------------------------------
# Swaps by slack
# --------------------------------------------------------------------------
# After a batch, each path under its floor gives back one swap a round,
# that of its slowest batch cell, so that a path keeps as many swaps as its
# slack affords. A new pin over a slew or load limit does the same on the
# worst path through it. A miss with no batch cell on it stops the stage.
proc slowest_batch_cell {end batch} {
    set slowest ""
    set longest -1.0
    set previous ""
    foreach point [get_property $end points] {
        set owner [get_full_name [[get_property $point pin] instance]]
        set arrival [get_property $point arrival]
        if {$owner eq $previous && [dict exists $batch $owner] && $arrival - $previous_arrival > $longest} {
            set slowest $owner
            set longest [expr {$arrival - $previous_arrival}]
        }
        set previous $owner
        set previous_arrival $arrival
    }
    return $slowest
}

proc missed_cells {batch} {
    set ends {}
    foreach corner $::leakage_corners_timed {
        foreach delay {max min} {
            set limit [expr {[dict get $::floors $corner $delay] - 0.01}]
            lappend ends {*}[find_timing_paths -path_delay $delay -corner $corner -slack_max $limit \
                                 -group_path_count 100000 -endpoint_path_count 1]
        }
    }
    set misses [llength $ends]
    foreach name [limit_violators] {
        if {$name ni $::known_violators} {
            incr misses
            set through [concat [get_pins -quiet $name] [get_ports -quiet $name]]
            if {[llength $through]} {
                lappend ends {*}[find_timing_paths -path_delay max -through $through]
            }
        }
    }
    set cells {}
    foreach end $ends {
        lappend cells [slowest_batch_cell $end $batch]
    }
    set cells [lsearch -all -inline -not -exact [lsort -unique $cells] ""]

    # A swap changes its input pins' load too, so a miss can come from a
    # swapped cell beside the path rather than on it. The whole batch is
    # then given back.
    if {$misses && ![llength $cells]} {
        puts "leakage: $misses misses that no swap of this batch is on, the batch is given back"
        set cells [dict keys $batch]
    }
    return $cells
}

set batch_size 250
set swapped 0
set undone 0
for {set first 0} {$first < [llength $candidates]} {incr first $batch_size} {
    set batch {}
    foreach entry [lrange $candidates $first [expr {$first + $batch_size - 1}]] {
        lassign $entry slack name cell lvt rvt
        if {![replace_cell $cell $rvt]} {
            error "leakage.tcl: $name does not take $rvt"
        }
        dict set batch $name [list $cell $lvt]
    }
    while {[llength [set missed [missed_cells $batch]]]} {
        foreach name $missed {
            if {![replace_cell {*}[dict get $batch $name]]} {
                error "leakage.tcl: $name does not take its LVT master back"
            }
            dict unset batch $name
            incr undone
        }
    }
    incr swapped [dict size $batch]
    puts [format "leakage: batch from slack %.1f ps keeps %d swaps" \
        [lindex $candidates $first 0] [dict size $batch]]
}

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------
puts "leakage: $swapped cells swapped to RVT, $undone swaps taken back"
report_corners after $leakage_corners_timed
foreach corner $leakage_corners_timed {
    foreach delay {max min} {
        if {[worst_slack -$delay -corner $corner] < [dict get $floors $corner $delay] - 0.01} {
            error "leakage.tcl: $delay slack at $corner below [dict get $floors $corner $delay] ps"
        }
    }
}

# Standard-cell leakage in mW
foreach corner $leakage_corners {
    puts [format "leakage %s %s before %.6f after %.6f" $design $corner \
        [dict get $leakage_before $corner] [leakage_mw [dict get $leakage_tables $corner]]]
}

set shares {L 0 R 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
        continue
    }
    dict incr shares $flavor
    incr cells
}
puts [format "leakage: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
    [expr {100.0 * [dict get $shares L] / $cells}] [expr {100.0 * [dict get $shares R] / $cells}] \
    [expr {100.0 * [dict get $shares SL] / $cells}]]
