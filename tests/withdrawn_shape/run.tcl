#!/usr/bin/env tclsh
# ==========================================================================
# run.tcl: synthesis refuses each withdrawn shape, takes the listed ones
# ==========================================================================

# Usage: run.tcl OUT, with SYNTH_SCRIPT and MACRO_LIST in the environment.
# Each shape is a case of its own: one module with one instance of it.
set out  [file normalize [lindex $argv 0]]
set here [file dirname [file normalize [info script]]]
set failures 0

# Withdrawn shapes by the memory releases, and listed shapes that the
# design uses, each with the module that instantiates it
set withdrawn {
    fakeram7_256x256 withdrawn_256x256
    fakeram_256x128  withdrawn_256x128
}
set listed {
    fakeram7_64x256  allowed_64x256
    fakeram_256x64   allowed_256x64
}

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
foreach {shape top} $withdrawn {
    if {$shape in $names} {
        fail "the macro list names $shape"
    } else {
        puts "PASS the macro list leaves out $shape"
    }
}
foreach {shape top} $listed {
    if {$shape ni $names} {
        fail "the macro list lacks $shape"
    }
}

# Withdrawn shapes: synthesis must stop, and on the macro
foreach {shape top} $withdrawn {
    lassign [synthesize $top] status log netlist
    if {!$status} {
        fail "synthesis accepted $shape"
    } elseif {![string match *$shape* $log]} {
        fail "synthesis of $top failed, but not on $shape"
    } else {
        puts "PASS synthesis refuses $shape"
    }
}

# Listed shapes: synthesis must pass and keep the macro
foreach {shape top} $listed {
    lassign [synthesize $top] status log netlist
    if {$status} {
        fail "synthesis refused $shape"
    } elseif {![file exists $netlist] || [catch {exec grep -q "$shape " $netlist}]} {
        fail "the netlist of $top has no $shape"
    } else {
        puts "PASS synthesis takes $shape"
    }
}

exit [expr {$failures ? 1 : 0}]
