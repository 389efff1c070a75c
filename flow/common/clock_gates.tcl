# ==========================================================================
# clock_gates.tcl: memory gate placement and gated clock reports
# ==========================================================================

# --------------------------------------------------------------------------
# Clock gates found by their connections
# --------------------------------------------------------------------------
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

# The clock gate that drives a net, through the buffers that the tree
# builder may put behind it, or NULL
proc gate_behind {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        if {[is_clock_gate $driver]} {
            return $driver
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return NULL
        }
        set net NULL
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
                break
            }
        }
    }
    return NULL
}

# Input pins of the memories that a clock gate drives, as
# {gate_inst memory_iterm} pairs. The lanes are blocks too, but their clock
# pin has no gate.
proc memory_gate_pins {} {
    set pairs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set gate [gate_behind [$iterm getNet]]
            if {$gate ne "NULL"} {
                lappend pairs [list $gate $iterm]
            }
        }
    }
    return $pairs
}

proc box_middle {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# --------------------------------------------------------------------------
# Memory gates beside their memories' clock pins
# --------------------------------------------------------------------------
# Each gate goes just outside the memory's halo, level with the clock pin,
# on the side that the pin faces. The detailed placer then takes it to the
# nearest free site.
proc place_memory_gates {halo} {
    set block [ord::get_db_block]
    set gap [$block micronsToDbu [expr {$halo + 0.2}]]
    set pairs [memory_gate_pins]
    if {![llength $pairs]} {
        error "place_memory_gates: no memory clock pin is driven by a clock gate"
    }
    foreach pair $pairs {
        lassign $pair gate iterm
        lassign [box_middle [$iterm getBBox]] pin_x pin_y
        set macro_box [[$iterm getInst] getBBox]
        if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
            set x [expr {[$macro_box xMax] + $gap}]
        } else {
            set x [expr {[$macro_box xMin] - $gap - [[$gate getMaster] getWidth]}]
        }
        $gate setLocation $x [expr {$pin_y - [[$gate getMaster] getHeight] / 2}]
        $gate setPlacementStatus PLACED
    }
    puts "place_memory_gates: [llength $pairs] gates moved beside their memory clock pins"
}

# Distance from each gate's output pin to its memory's clock pin, in um
proc report_memory_gates {limit} {
    set block [ord::get_db_block]
    set worst 0.0
    set pairs [memory_gate_pins]
    if {![llength $pairs]} {
        error "report_memory_gates: no memory clock pin is reached from a clock gate"
    }
    foreach pair $pairs {
        lassign $pair gate iterm
        lassign [box_middle [$iterm getBBox]] pin_x pin_y
        lassign [box_middle [[$gate findITerm GCLK] getBBox]] gate_x gate_y
        set distance [$block dbuToMicrons [expr {abs($pin_x - $gate_x) + abs($pin_y - $gate_y)}]]
        set worst [expr {max($worst, $distance)}]
        puts [format "memory gate %-52s -> %-44s %6.2f um" [string map {\\ ""} [$gate getName]] \
            [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $distance]
    }
    puts [format "memory gates: worst distance %.2f um, limit %.1f um" $worst $limit]
    if {$worst > $limit} {
        error "report_memory_gates: a memory gate stands [format %.2f $worst] um from its clock pin"
    }
}

# --------------------------------------------------------------------------
# Insertion delay of gated and free branches
# --------------------------------------------------------------------------
# A register is gated when its clock pin is reached from a clock gate's
# output through buffers and inverters only.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return port
        }
        if {[is_clock_gate $driver]} {
            return gate
        }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return other
        }
        set net NULL
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
                break
            }
        }
    }
    return port
}

# Mean of early and late rising arrival of a clock at a pin, in ps
proc rise_arrival {pin clock scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Registers of each clock by branch kind, and the memories, at one scene
proc report_gated_clocks {label scene} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set arrivals {gate {} port {}}
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[[$inst getMaster] isBlock]} continue
            set kind [clock_source [sta::sta_to_db_pin $pin]]
            set arrival [rise_arrival $pin $name $scene]
            if {$arrival eq "" || $kind eq "other"} continue
            dict lappend arrivals $kind $arrival
        }
        set all [concat [dict get $arrivals gate] [dict get $arrivals port]]
        if {![llength $all]} continue
        set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
        foreach {kind text} {port free gate gated} {
            set values [dict get $arrivals $kind]
            if {![llength $values]} continue
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            puts [format "%s %s %s %-5s %5d registers: insertion %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" \
                $label $scene $name $text [llength $values] $low $high \
                [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}]]
        }
        foreach pair [memory_gate_pins] {
            set iterm [lindex $pair 1]
            set arrival [rise_arrival [sta::db_to_sta_pin $iterm] $name $scene]
            if {$arrival eq ""} continue
            puts [format "%s %s %s memory %s/%s: %6.1f ps, %+6.1f from the registers' mean" $label $scene $name \
                [string map {\\ ""} [[$iterm getInst] getName]] [[$iterm getMTerm] getName] $arrival [expr {$arrival - $mean}]]
        }
    }
}

# --------------------------------------------------------------------------
# Gate enables
# --------------------------------------------------------------------------
# An enable is timed to its gate's clock pin, which is earlier than the
# gate's loads, so these paths are read apart from the rest.
proc report_gate_enables {label count} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_clock_gate $inst]} {
            lappend pins [sta::db_to_sta_pin [$inst findITerm ENA]]
        }
    }
    if {![llength $pins]} {
        puts "$label: no clock gates"
        return
    }
    set paths [find_timing_paths -path_delay max -to $pins -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    puts [format "%s: %d gate enables, worst %d by setup slack" $label [llength $pins] [llength $paths]]
    foreach path $paths {
        puts [format "  %8.1f ps  %-50s <- %s" [sta::time_sta_ui [$path slack]] \
            [get_full_name [$path pin]] [get_full_name [$path startpoint]]]
    }
}
