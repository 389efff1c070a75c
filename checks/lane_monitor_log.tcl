# ==========================================================================
# lane_monitor_log.tcl: verdict of a top bench run with lane monitors
# ==========================================================================

# The bench prints BENCH PASS as its last line, and notes the bound lanes
# and the checks' reports only where the monitors were bound. A run that
# times the probe round trip gives it at the ports and at the lanes' pins.
lassign $argv log name status lanes timed

proc verdict {pass name text} {
    puts [format "%-5s lane monitors, %s: %s" [expr {$pass ? "PASS" : "FAIL"}] $name $text]
    exit [expr {!$pass}]
}

if {![file readable $log]} {
    verdict 0 $name "no log $log"
}
set channel [open $log r]
set text [string trimright [read $channel]]
close $channel
set lines [split $text \n]

# Bench verdict
set error [lsearch -inline -regexp $lines {^ERROR }]
if {$error ne ""} {
    verdict 0 $name "$error, see $log"
}
if {[lindex $lines end] ne "BENCH PASS" || "BENCH FAIL" in $lines} {
    verdict 0 $name "no BENCH PASS at the end, see $log"
}
if {$status != 0} {
    verdict 0 $name "the simulator ended with status $status, see $log"
}

# Bound lanes and reports
if {![regexp -line {lane monitors: (\d+) lanes bound, (\d+) reports$} $text -> bound reports]} {
    verdict 0 $name "no lane monitor was bound, see $log"
}
if {$bound != $lanes || $reports != 0} {
    verdict 0 $name "$bound of $lanes lanes bound, $reports reports, see $log"
}
set summary "BENCH PASS, $bound lanes bound, no report"

# Round trip
if {$timed} {
    if {![regexp -line {lane monitors: worst round trip (\d+)$} $text -> pins]} {
        verdict 0 $name "no round trip at the lanes' pins, see $log"
    }
    if {![regexp -line {^FIGURE probe_round_trip_cycles (\d+)$} $text -> ports]} {
        verdict 0 $name "no FIGURE probe_round_trip_cycles, see $log"
    }
    if {$pins != $ports} {
        verdict 0 $name "round trip $ports cycles at the ports, $pins at the lanes' pins"
    }
    append summary ", round trip $ports cycles at the ports and the lanes' pins"
}
verdict 1 $name $summary
