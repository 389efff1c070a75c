#!/usr/bin/env tclsh
# ==========================================================================
# withdraw_macros.tcl: run-time macro list without withdrawn shapes
# ==========================================================================

# Shapes withdrawn by the memory releases
set withdrawn {fakeram7_256x256 fakeram_256x128}

set output [lindex [concat $argv build/kit/macros.txt] 0]
if {![info exists env(FLOW_HOME)]} {
    puts stderr "withdraw_macros: FLOW_HOME is not set"
    exit 1
}
set platform [file join $env(FLOW_HOME) platforms asap7]

# Kit macros with both views
set lines {}
foreach lef [lsort [glob -nocomplain -directory [file join $platform lef] fake*.lef]] {
    set name [file rootname [file tail $lef]]
    set liberty [file join $platform lib NLDM $name.lib]
    if {$name in $withdrawn} {
        puts "withdrawn: $name"
        continue
    }
    if {![file exists $liberty]} {
        puts stderr "withdraw_macros: $name has no Liberty view"
        exit 1
    }
    lappend lines [format "%-20s %s %s" $name $lef $liberty]
}
if {![llength $lines]} {
    puts stderr "withdraw_macros: no macros found under $platform"
    exit 1
}

# Rewrite only on a change, so that later stages keep their stamps
set text "[join $lines \n]\n"
set old ""
if {[file exists $output]} {
    set channel [open $output r]
    set old [read $channel]
    close $channel
}
if {$text ne $old} {
    file mkdir [file dirname $output]
    set channel [open $output.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $output.tmp $output
}
puts "macros: [llength $lines] listed in $output"
