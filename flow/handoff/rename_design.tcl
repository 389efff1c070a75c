#!/usr/bin/env tclsh
# ==========================================================================
# rename_design.tcl: design name of a hand-off view
# ==========================================================================

# Usage: rename_design.tcl FORMAT OLD NEW SOURCE [TARGET]
# FORMAT is lef, def, verilog, spef or liberty. Only the statements that
# name the design itself change: instances, pins, the hardened blocks and
# every other cell keep their names. Without TARGET, SOURCE is rewritten.
lassign $argv format old new source target
if {$target eq ""} {
    set target $source
}

proc fail {message} {
    puts stderr "rename_design.tcl: $message"
    exit 1
}

if {[llength $argv] < 4 || $format ni {lef def verilog spef liberty}} {
    fail "usage: rename_design.tcl lef|def|verilog|spef|liberty OLD NEW SOURCE \[TARGET\]"
}
if {![file isfile $source]} {
    fail "no file $source"
}

# --------------------------------------------------------------------------
# Statements that name the design
# --------------------------------------------------------------------------
# Each statement's pattern captures the name, with the number of times that
# it must name the design. A LEF pin also ends with END and its name, so no
# pin may carry the design's name.
set statements {
    lef {
        MACRO   {1    {^[ \t]*MACRO[ \t]+(\S+)[ \t]*$}}
        FOREIGN {0-1  {^[ \t]*FOREIGN[ \t]+(\S+)}}
        END     {1    {^[ \t]*END[ \t]+(\S+)[ \t]*$}}
        PIN     {0    {^[ \t]*PIN[ \t]+(\S+)}}
    }
    def     {DESIGN  {1 {^[ \t]*DESIGN[ \t]+(\S+)[ \t]*;}}}
    verilog {module  {1 {^[ \t]*module[ \t]+([A-Za-z_][A-Za-z0-9_$]*)}}}
    spef    {*DESIGN {1 {^\*DESIGN[ \t]+"([^"]*)"}}}
    liberty {cell    {1 {^[ \t]*cell[ \t]*\([ \t]*"?([^")\s]+)}}}
}

set channel [open $source r]
fconfigure $channel -translation binary
set text [read $channel]
close $channel

set problems {}
set names {}
set summary {}
dict for {keyword rule} [dict get $statements $format] {
    lassign $rule wanted pattern
    set count 0
    foreach {whole name} [regexp -all -line -indices -inline $pattern $text] {
        set value [string range $text {*}$name]
        if {$value eq $new && $keyword ne "PIN"} {
            lappend problems "$keyword names $new already"
        }
        if {$value eq $old} {
            incr count
            lappend names $name
        }
    }
    lassign [split $wanted -] least most
    if {$most eq ""} {
        set most $least
    }
    if {$count < $least || $count > $most} {
        lappend problems "$count $keyword statements name $old, $wanted expected"
    }
    lappend summary "$keyword $count"
}
if {[llength $problems]} {
    fail "$source: [join $problems {; }]"
}

# --------------------------------------------------------------------------
# Copy with the names replaced
# --------------------------------------------------------------------------
set channel [open $target.tmp w]
fconfigure $channel -translation binary
set start 0
foreach name [lsort -integer -index 0 $names] {
    lassign $name first last
    puts -nonewline $channel [string range $text $start [expr {$first - 1}]]
    puts -nonewline $channel $new
    set start [expr {$last + 1}]
}
puts -nonewline $channel [string range $text $start end]
close $channel
file rename -force $target.tmp $target
puts "rename_design: $format design $old to $new ([join $summary {, }]) in $target"
