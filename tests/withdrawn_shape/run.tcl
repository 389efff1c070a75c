#!/usr/bin/env tclsh
# ==========================================================================
# run.tcl: synthesis refuses the withdrawn shape, takes a listed one
# ==========================================================================

# Usage: run.tcl OUT, with SYNTH_SCRIPT and MACRO_LIST in the environment.
set out  [file normalize [lindex $argv 0]]
set here [file dirname [file normalize [info script]]]
set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

# One synthesis run; its exit status and log
proc synthesize {top} {
    global env out here
    set dir $out/$top
    file delete -force $dir
    file mkdir $dir
    set env(SYNTH_TOP)   $top
    set env(SYNTH_FILES) $here/$top.sv
    set env(SYNTH_SDC)   $here/shape.sdc
    set env(SYNTH_OUT)   $dir
    set status [catch {exec {*}$env(SYNTH_SCRIPT) >& $dir/synth.log}]
    set channel [open $dir/synth.log r]
    set log [read $channel]
    close $channel
    return [list $status $log $dir/$top.v]
}

# Macro list
set channel [open $env(MACRO_LIST) r]
set names [lmap line [split [read $channel] \n] {lindex $line 0}]
close $channel
if {"fakeram7_256x256" in $names} {
    fail "the macro list names fakeram7_256x256"
}
if {"fakeram7_64x256" ni $names} {
    fail "the macro list lacks fakeram7_64x256"
}

# Withdrawn shape: synthesis must stop, and on the macro
lassign [synthesize withdrawn_shape] status log netlist
if {!$status} {
    fail "synthesis accepted fakeram7_256x256"
} elseif {![string match *fakeram7_256x256* $log]} {
    fail "synthesis of withdrawn_shape failed, but not on fakeram7_256x256"
} else {
    puts "PASS synthesis refuses fakeram7_256x256"
}

# Listed shape: synthesis must pass and keep the macro
lassign [synthesize allowed_shape] status log netlist
if {$status} {
    fail "synthesis refused fakeram7_64x256"
} elseif {![file exists $netlist] || [catch {exec grep -q {fakeram7_64x256 } $netlist}]} {
    fail "the netlist of allowed_shape has no fakeram7_64x256"
} else {
    puts "PASS synthesis takes fakeram7_64x256"
}

exit [expr {$failures ? 1 : 0}]
