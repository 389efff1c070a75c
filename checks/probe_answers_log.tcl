# ==========================================================================
# probe_answers_log.tcl: verdict of a bench run with the answer check
# ==========================================================================

lassign $argv log name status lanes

proc verdict {pass name text} {
    puts [format "%-5s probe answers, %s: %s" [expr {$pass ? "PASS" : "FAIL"}] $name $text]
    exit [expr {!$pass}]
}

if {![file readable $log]} {
    verdict 0 $name "no log $log"
}
set channel [open $log r]
set lines [split [string trimright [read $channel]] \n]
close $channel

# Reports of the check come first, since they also fail the bench
set reports [lsearch -all -inline -regexp $lines {^PROBE ANSWERS ERROR }]
if {[llength $reports]} {
    set first [regsub {^PROBE ANSWERS ERROR } [lindex $reports 0] ""]
    verdict 0 $name "[llength $reports] reports, first $first, see $log"
}
if {"BENCH PASS" ni $lines || "BENCH FAIL" in $lines} {
    verdict 0 $name "no BENCH PASS, see $log"
}
if {$status != 0} {
    verdict 0 $name "the simulator ended with status $status, see $log"
}

# The final summary of each bound lane
set bound 0
set counts 0
set answers 0
set most_open 0
foreach line [lsearch -all -inline -regexp $lines {^probe_answers }] {
    if {[regexp {probe_counts (\d+) requests \d+ answers (\d+) most_open (\d+) errors \d+$} $line -> \
            lane_counts lane_answers lane_open]} {
        incr bound
        incr counts $lane_counts
        incr answers $lane_answers
        set most_open [expr {max($most_open, $lane_open)}]
    }
}
if {$bound != $lanes} {
    verdict 0 $name "$bound of $lanes lanes bound, see $log"
}

# A run without a probe task checks nothing
if {$counts == 0 || $answers == 0} {
    verdict 0 $name "$counts probe counts and $answers answers, nothing checked, see $log"
}
verdict 1 $name "BENCH PASS, lanes bound $bound, probe counts $counts, answers $answers, at most $most_open open, no report"
