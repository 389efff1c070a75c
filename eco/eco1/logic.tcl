# ==========================================================================
# logic.tcl: ECO 1 logic change on the released routed top
# ==========================================================================

source [file join [file dirname [info script]] .. .. flow common stage.tcl]
source [file join [file dirname [info script]] .. .. flow top settings.tcl]
source [file join [file dirname [info script]] .. .. flow top corners.tcl]
read_db $::env(ECO_START)
source_layout_settings
set ::clock_tree_built 1
read_constraints $top_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_clock_wires

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Released points
# --------------------------------------------------------------------------
# Gates of the released netlist that the change joins, found by their
# function (eco/eco1/find_points.py): names are those of release 1.2's
# build, which make repeats exactly.
set points {
    unknown_address  _13153_ Y  AO221x2_ASAP7_75t_R
    write_unknown    _13154_ B  AND2x2_ASAP7_75t_R
    read_flag        _17761_ B  AND2x2_ASAP7_75t_R
    write_branch     _13220_ Y  AND3x1_ASAP7_75t_R
    read_branch_n    _13543_ Y  INVx2_ASAP7_75t_R
}

proc point_iterm {name pin master} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "logic.tcl: no instance $name in the released top"
    }
    if {[[$inst getMaster] getName] ne $master} {
        error "logic.tcl: $name is [[$inst getMaster] getName], not $master"
    }
    return [$inst findITerm $pin]
}

foreach {point name pin master} $points {
    set iterm($point) [point_iterm $name $pin $master]
}
set unknown_address [[$iterm(unknown_address) getNet] getName]
set write_branch    [[$iterm(write_branch) getNet] getName]
set read_branch_n   [[$iterm(read_branch_n) getNet] getName]

# Registers by name: synthesis appends the register's kind after a '$'.
proc register {name} {
    foreach inst [$::block getInsts] {
        if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
            return $inst
        }
    }
    error "logic.tcl: no register $name"
}

# Each address bit is taken from its buffer tree, where it has the most
# setup slack in the polarity needed, and on a tie from the net with the
# most loads, whose driver is the strongest. The register's own output is
# weak and lies on some of the top's worst paths, so it is never taken.
proc address_net {bit polarity} {
    set register [register "u_decoder.header_word1\[$bit\]"]
    set raw [[[$register findITerm QN] getNet] getName]
    set queue [list [[$register findITerm QN] getNet] inverted]
    set best ""
    set best_loads 0
    set best_slack 0
    while {[llength $queue]} {
        set queue [lassign $queue net net_polarity]
        if {$net_polarity eq $polarity && [$net getName] ne $raw} {
            set driver [get_pins -of_objects [get_nets [$net getName]] -filter "direction==output"]
            set slack [get_property $driver slack_max]
            set loads [llength [$net getITerms]]
            if {$best eq "" || $slack > $best_slack + 0.5
                || ($slack > $best_slack - 0.5 && $loads > $best_loads)} {
                set best_loads $loads
                set best [$net getName]
                set best_slack $slack
            }
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal]} continue
            if {[string match BUF* [$master getName]]} {
                set next $net_polarity
            } elseif {[string match INV* [$master getName]]} {
                set next [expr {$net_polarity eq "true" ? "inverted" : "true"}]
            } else {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet] $next
                }
            }
        }
    }
    if {$best eq ""} {
        error "logic.tcl: no buffered net of address bit $bit"
    }
    puts [format "logic: address bit %d %-8s from %-10s setup slack %.1f ps" $bit $polarity $best $best_slack]
    return $best
}

extract_routed
foreach bit {0 1 2 4 5 6 7} {
    set address_n($bit) [address_net $bit inverted]
}
foreach bit {1 3} {
    set address($bit) [address_net $bit true]
}

# Message data bits that a read of REVISION sets
foreach bit {0 1 8} {
    set data_pin($bit) [register "u_decoder.pending_data\[$bit\]"]
    set data_old($bit) [[[$data_pin($bit) findITerm D] getNet] getName]
}

# --------------------------------------------------------------------------
# New cells
# --------------------------------------------------------------------------

# Each row: instance, cell, output net, then input pin and net pairs.
set cells [list \
    eco1_u_block_high AND5x1_ASAP7_75t_R  eco1_block_high \
        [list A $address_n(7) B $address_n(6) C $address_n(5) D $address_n(4) E $address_n(2)] \
    eco1_u_block      AND2x2_ASAP7_75t_R  eco1_block      [list A eco1_block_high B $address(3)] \
    eco1_u_read_only  OA21x2_ASAP7_75t_R  eco1_read_only  [list A1 $address_n(1) A2 $address_n(0) B eco1_block] \
    eco1_u_revision_n NAND3x1_ASAP7_75t_R eco1_revision_n [list A eco1_block B $address(1) C $address_n(0)] \
    eco1_u_report     OR2x2_ASAP7_75t_R   eco1_report     [list A $unknown_address B eco1_read_only] \
    eco1_u_unknown    AND2x2_ASAP7_75t_R  eco1_unknown    [list A $unknown_address B eco1_revision_n] \
    eco1_u_code5      AND2x2_ASAP7_75t_R  eco1_code5      [list A $write_branch B eco1_read_only] \
    eco1_u_revision   NOR2x1_ASAP7_75t_R  eco1_revision   [list A $read_branch_n B eco1_revision_n] \
    eco1_u_data0      OR3x1_ASAP7_75t_R   eco1_data0      [list A $data_old(0) B eco1_code5 C eco1_revision] \
    eco1_u_data1      OR2x2_ASAP7_75t_R   eco1_data1      [list A $data_old(1) B eco1_revision] \
    eco1_u_data8      OR2x2_ASAP7_75t_R   eco1_data8      [list A $data_old(8) B eco1_revision] \
]

foreach {name master net inputs} $cells {
    make_net $net
}
foreach {name master net inputs} $cells {
    make_instance $name $master
    connect_pin $net $name/Y
    foreach {pin input} $inputs {
        connect_pin $input $name/$pin
    }
}

# Released loads moved to the new nets
set moved [list \
    $iterm(write_unknown) eco1_report \
    $iterm(read_flag)     eco1_unknown \
    [$data_pin(0) findITerm D] eco1_data0 \
    [$data_pin(1) findITerm D] eco1_data1 \
    [$data_pin(8) findITerm D] eco1_data8 \
]
set touched {}
set beside {}
foreach {load net} $moved {
    dict set beside $net [$load getInst]
    set pin [[$load getInst] getName]/[[$load getMTerm] getName]
    lappend touched [[$load getNet] getName]
    disconnect_pin [[$load getNet] getName] $pin
    connect_pin $net $pin
}
global_connect

# --------------------------------------------------------------------------
# Places in free sites beside the logic each cell joins
# --------------------------------------------------------------------------
# Fillers and decaps are the only free sites after fill. Each cell takes the
# nearest run of them in the rows around the mean of its signal pins, or
# around the released load that it takes over, the run's fillers are
# removed, and fill goes back into what is left later.
proc is_filler {inst} {
    expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

# A cell that takes over a released load is placed beside that load, so
# that the released wire still ends where it did and the new one is short.
proc pins_middle {inst} {
    set output [[$inst findITerm Y] getNet]
    if {[dict exists $::beside [$output getName]]} {
        set box [[dict get $::beside [$output getName]] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst || ![[$other getInst] isPlaced]} continue
            set box [[$other getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        error "logic.tcl: [$inst getName] joins no placed cell"
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

# Fillers by row, each as {x_min x_max instance}, in database units
set rows {}
foreach inst [$block getInsts] {
    if {![is_filler $inst]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
foreach y [dict keys $rows] {
    dict set rows $y [lsort -integer -index 0 [dict get $rows $y]]
}
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# Rows searched on either side of the target
set search_rows 10

# The nearest run of abutting fillers at least as wide as the cell, as
# {cost x y fillers}
proc free_run {inst} {
    lassign [pins_middle $inst] target_x target_y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best {}
    dict for {y fillers} $::rows {
        if {abs($y + $height / 2.0 - $target_y) > $::search_rows * $height} continue
        set count [llength $fillers]
        for {set first 0} {$first < $count} {incr first} {
            set x [lindex $fillers $first 0]
            set end $x
            set taken {}
            for {set next $first} {$next < $count && $end - $x < $width} {incr next} {
                lassign [lindex $fillers $next] x_min x_max filler
                if {$x_min != $end} break
                set end $x_max
                lappend taken $filler
            }
            if {$end - $x < $width} continue
            set cost [expr {abs($x + $width / 2.0 - $target_x) + abs($y + $height / 2.0 - $target_y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $x $y $taken]
            }
        }
    }
    if {$best eq ""} {
        error "logic.tcl: no free run for [$inst getName]"
    }
    return $best
}

set dbu [$block getDbUnitsPerMicron]
set removed 0
foreach {name master net inputs} $cells {
    set inst [$block findInst $name]
    lassign [free_run $inst] cost x y taken
    foreach filler $taken {
        odb::dbInst_destroy $filler
        incr removed
    }
    set kept {}
    foreach entry [dict get $rows $y] {
        if {[lindex $entry 2] ni $taken} {
            lappend kept $entry
        }
    }
    dict set rows $y $kept
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "logic: %-16s %-20s at %8.3f %8.3f, %5.2f um from its pins' middle, %d fillers removed" \
        $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$cost / $dbu}] [llength $taken]]
}
puts "logic: [expr {[llength $cells] / 4}] cells added, $removed fillers removed"

check_placement -verbose

# --------------------------------------------------------------------------
# Nets to route
# --------------------------------------------------------------------------
# Every net of a new cell, and each released net that lost a load, loses
# its old wires and is routed again in the next stage.
foreach {name master net inputs} $cells {
    lappend touched $net
    foreach {pin input} $inputs {
        lappend touched $input
    }
}
set touched [lsort -unique $touched]
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "logic: [llength $touched] nets touched: [join $touched {, }]"

save_stage 1_logic
