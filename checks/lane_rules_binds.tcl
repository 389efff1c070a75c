# ==========================================================================
# lane_rules_binds.tcl: binds of the replica and gate monitors
# ==========================================================================

# Run as: tclsh checks/lane_rules_binds.tcl rtl OUTPUT, or
#         tclsh checks/lane_rules_binds.tcl netlist OUTPUT NETLIST
lassign $argv view output netlist

proc fail {text} {
    puts "FAIL  lane rules binds: $text"
    exit 1
}

# --------------------------------------------------------------------------
# Registers and their copies, by RTL name
# --------------------------------------------------------------------------
set replicas {
    u_control.waiting {u_control.waiting_start u_control.waiting_length}
}
foreach list {a b} {
    set window u_merge.u_window_$list
    set copies {}
    foreach quarter {0 1 2 3} {
        lappend copies $window.parity_ids\[$quarter\]
    }
    lappend copies $window.parity_fields
    lappend replicas $window.hold_pointer\[0\] $copies
}

set memories {}
foreach index {0 1 2 3} {
    lappend memories u_staging.g_memory\[$index\].u_memory.u_macro
}

# --------------------------------------------------------------------------
# References: the RTL names, or the netlist's cell instances
# --------------------------------------------------------------------------
# Synthesis names a register's cell after the register with a suffix from
# a dollar sign on. A cell with QN only holds the complement. Statements are
# read whole, since a layout tool's netlist may put pins on the first line.
set cells {}
if {$view eq "netlist"} {
    if {![file readable $netlist]} {
        fail "no netlist $netlist"
    }
    set channel [open $netlist r]
    set statements [split [read $channel] ";"]
    close $channel
    foreach statement $statements {
        if {![regexp {^\s*(\w+)\s+\\(\S+)\s+\((.*)\)\s*$} $statement -> master name body]} {
            continue
        }
        set pins {}
        foreach {match pin} [regexp -all -inline {\.(\w+)\s*\(} $body] {
            lappend pins $pin
        }
        dict set cells [regsub {\$.*$} $name ""] [list name $name master $master pins $pins]
    }
} elseif {$view ne "rtl"} {
    fail "view $view is neither rtl nor netlist"
}

proc register {view name} {
    if {$view eq "rtl"} {
        return $name
    }
    if {![dict exists $::cells $name]} {
        fail "no register cell for $name"
    }
    set cell [dict get $::cells $name]
    set pins [dict get $cell pins]
    if {"Q" in $pins} {
        return "\\[dict get $cell name] .Q"
    }
    if {"QN" in $pins} {
        return "~\\[dict get $cell name] .QN"
    }
    fail "the cell of $name ([dict get $cell master]) has neither Q nor QN"
}

proc macro {view name pin} {
    if {$view eq "rtl"} {
        return $name.$pin
    }
    if {![dict exists $::cells $name]} {
        fail "no macro instance $name"
    }
    return "\\[dict get $::cells $name name] .$pin"
}

# --------------------------------------------------------------------------
# Binds
# --------------------------------------------------------------------------
set text "// [file tail $output]: written by checks/lane_rules_binds.tcl ($view)\n\n"
set index 0
foreach {original copies} $replicas {
    foreach copy $copies {
        append text "bind sie_lane sie_lane_replica_monitor #(.ORIGINAL(\"$original\"), .COPY(\"$copy\")) u_replica_$index (\n"
        append text "    .clk       (clk_core),\n"
        append text "    .rst_pin_n (rst_core_n),\n"
        append text "    .original  ([register $view $original]),\n"
        append text "    .copy      ([register $view $copy])\n"
        append text ");\n\n"
        incr index
    }
}
set index 0
foreach memory $memories {
    append text "bind sie_lane sie_lane_gate_monitor #(.MEMORY(\"[regsub {\.u_memory\.u_macro$} $memory {}]\")) u_gate_$index (\n"
    append text "    .clk          (clk_core),\n"
    append text "    .rst_pin_n    (rst_core_n),\n"
    append text "    .chip_enable  ([macro $view $memory ce_in]),\n"
    append text "    .memory_clock ([macro $view $memory clk])\n"
    append text ");\n\n"
    incr index
}

file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "lane rules binds: $index memories and [expr {[llength [concat {*}[dict values $replicas]]]}] replicas ($view) in $output"
