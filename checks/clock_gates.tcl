# ==========================================================================
# clock_gates.tcl: scan enables and loads of a level's clock gates
# ==========================================================================

# The level's own cells only. At the top the lanes are hardened blocks, so
# their gates, flops and memories belong to the lane's run.
source [file join [file dirname [info script]] .. flow common stage.tcl]
set netlist $::env(GATES_NETLIST)

set read_physical 1
source $common_dir/views.tcl
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Net tracing
# --------------------------------------------------------------------------
# The single driver of a net: {port NAME}, {INSTANCE PIN}, or {} when the
# net is missing, constant, undriven or driven more than once.
proc net_driver {net} {
    if {$net eq "NULL"} {
        return {}
    }
    set drivers {}
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            lappend drivers [list port [$term getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [list [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    if {[llength $drivers] != 1} {
        return {}
    }
    return [lindex $drivers 0]
}

# Back from an input pin through buffers and inverters to the first other
# driver. Returns {port NAME INVERSIONS}, {INSTANCE PIN INVERSIONS},
# {constant VALUE INVERSIONS} for a net that the netlist ties, or
# {none NET INVERSIONS} where the chain ends without a single driver.
proc trace_back {iterm} {
    set net [$iterm getNet]
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net ne "NULL" && [$net getSigType] in {GROUND POWER}} {
            return [list constant [expr {[$net getSigType] eq "POWER" ? "1'b1" : "1'b0"}] $inversions]
        }
        set driver [net_driver $net]
        if {![llength $driver]} {
            return [list none [expr {$net eq "NULL" ? "unconnected" : [$net getName]}] $inversions]
        }
        lassign $driver inst pin
        if {$inst eq "port" || ![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName] kind]} {
            return [list $inst $pin $inversions]
        }
        if {$kind ne "BUF" && $kind ne "HB"} {
            incr inversions
        }
        set net NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
    }
    return [list none [$net getName] $inversions]
}

# The end of a trace is a gate's output
proc from_gate {end} {
    lassign $end kind name
    return [expr {$kind ni {port constant none} && [string match ICG* [[$kind getMaster] getName]] && $name eq "GCLK"}]
}

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc describe {end} {
    lassign $end kind name inversions
    set through [expr {$inversions ? ", $inversions inversions on the way" : ""}]
    switch -- $kind {
        port     { return "port $name$through" }
        constant { return "constant $name$through" }
        none     { return "no single driver on net $name$through" }
        default  { return "[plain_name $kind]/$name ([[$kind getMaster] getName])$through" }
    }
}

# --------------------------------------------------------------------------
# Gates, flip-flops and memories
# --------------------------------------------------------------------------
set gates {}
set flops {}
set memories {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        lappend gates $inst
    } elseif {[regexp {^(DFF|SDF)} $master]} {
        lappend flops $inst
    } elseif {[regexp {^fake(ram|regfile)} $master]} {
        lappend memories $inst
    }
}

set lines {}
proc verdict {ok text} {
    upvar #0 lines lines
    lappend lines [format "%-5s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
}

# --------------------------------------------------------------------------
# Scan enable of every gate
# --------------------------------------------------------------------------
# Layout buffers scan_en, and its repair may use pairs of inverters, so
# SE must meet the port through an even number of them. A tie or any other
# driver fails.
set scan_port scan_en
set stray {}
foreach gate $gates {
    set end [trace_back [$gate findITerm SE]]
    lassign $end kind name inversions
    if {$kind ne "port" || $name ne $scan_port || $inversions % 2} {
        lappend stray "SE of [plain_name $gate] comes from [describe $end]"
    }
}
if {![llength $gates]} {
    verdict 0 "clock gates $design: no clock gate in $netlist"
} elseif {[llength $stray]} {
    foreach line $stray {
        verdict 0 "clock gates $design: $line"
    }
} else {
    verdict 1 "clock gates $design: all [llength $gates] gates take SE from $scan_port"
}

# --------------------------------------------------------------------------
# Flip-flops behind a gate
# --------------------------------------------------------------------------
# A flop counts as gated when its clock pin, traced back through buffers
# and inverters, meets a gate's output. Otherwise it must meet a port.
# Spare flops (spare_*) whose clock meets a tie cell are left out.
set gated 0
set spares 0
set other {}
set by_port {}
foreach flop $flops {
    set end [trace_back [$flop findITerm CLK]]
    set kind [lindex $end 0]
    if {[string match spare_* [plain_name $flop]] && $kind ni {port constant none}
            && [string match TIE* [[$kind getMaster] getName]]} {
        incr spares
        continue
    }
    if {[lindex $end 0] eq "port"} {
        dict incr by_port [lindex $end 1]
    } elseif {[from_gate $end]} {
        incr gated
    } else {
        lappend other "[plain_name $flop] clocked from [describe $end]"
    }
}
set total [expr {[llength $flops] - $spares}]
set free  [join [lmap {port count} $by_port {string cat "$count from $port"}] ", "]
if {!$total} {
    verdict 0 "clock gates $design: no flip-flops in $netlist"
} elseif {[llength $other]} {
    foreach line [lrange $other 0 9] {
        verdict 0 "clock gates $design: $line"
    }
    verdict 0 "clock gates $design: [llength $other] flip-flops clocked from neither a gate nor a port"
} else {
    verdict 1 [format "clock gates %s: %d of %d flip-flops behind a gate, %.1f%%, %d on a free clock (%s), %d spare flops on their ties left out" \
        $design $gated $total [expr {100.0 * $gated / $total}] [expr {$total - $gated}] $free $spares]
}

# --------------------------------------------------------------------------
# Memory clocks
# --------------------------------------------------------------------------
# Every clock pin of a memory macro must be driven by a gate, through
# buffers or pairs of inverters at most. The Liberty view tells which pins
# are clocks, and the write clock of a two-clock macro is no register
# clock there.
set clock_pins {}
set behind 0
set pins 0
set open {}
foreach memory $memories {
    set master [[$memory getMaster] getName]
    if {![dict exists $clock_pins $master]} {
        dict set clock_pins $master {}
        foreach lib_pin [get_lib_pins -of_objects [get_lib_cells */$master]] {
            if {[get_property $lib_pin is_clock]} {
                dict lappend clock_pins $master [get_property $lib_pin name]
            }
        }
    }
    foreach clock [dict get $clock_pins $master] {
        set iterm [$memory findITerm $clock]
        incr pins
        set end [trace_back $iterm]
        if {[from_gate $end] && [lindex $end 2] % 2 == 0} {
            incr behind
        } else {
            lappend open "[plain_name $memory]/$clock comes from [describe $end]"
        }
    }
}
if {!$pins} {
    verdict 0 "clock gates $design: no memory clock pins in $netlist"
} else {
    foreach line $open {
        verdict 0 "clock gates $design: memory clock $line"
    }
    verdict [expr {![llength $open]}] "clock gates $design: $behind of $pins memory clock pins\
        ([llength $memories] macros) behind a gate"
}

puts [join $lines \n]
if {[llength [lsearch -all $lines FAIL*]]} {
    exit 1
}
