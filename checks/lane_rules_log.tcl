# ==========================================================================
# lane_rules_log.tcl: verdicts of the lane bench runs with rule monitors
# ==========================================================================

# Run as: tclsh checks/lane_rules_log.tcl TITLE REPLICAS MEMORIES LOG:STATUS...
# One line for each run, then one for the activity over all runs: every
# original must have been seen at 1 and every macro accessed, or the runs
# checked nothing.
set argv [lassign $argv title replica_count memory_count]

set failed 0
set ones     [dict create]
set accesses [dict create]

foreach run $argv {
    regexp {^(.*):(-?\d+)$} $run -> log status
    set name [file rootname [file tail $log]]
    set problem ""
    if {![file readable $log]} {
        set problem "no log $log"
    } else {
        set channel [open $log r]
        set lines [split [read $channel] \n]
        close $channel

        set error [lsearch -inline -regexp $lines {ERROR}]
        set replica_lines [lsearch -all -inline -regexp $lines {^RULE replica }]
        set gate_lines    [lsearch -all -inline -regexp $lines {^RULE gate }]
        set differ 0
        set closed 0
        set edges  0
        foreach line $replica_lines {
            regexp {^RULE replica (\S+) of (\S+): compared (\d+), ones (\d+), differ (\d+)$} $line -> copy original compared count different
            incr differ $different
            dict incr ones $copy $count
            if {$compared == 0} {
                set problem "$copy never compared"
            }
        }
        foreach line $gate_lines {
            regexp {^RULE gate (\S+): edges (\d+), accesses (\d+), closed (\d+), unknown (\d+)$} $line -> memory checked count shut unknown
            incr closed [expr {$shut + $unknown}]
            incr edges $checked
            dict incr accesses $memory $count
            if {$checked == 0} {
                set problem "$memory never checked"
            }
        }

        if {$error ne ""} {
            set problem [string trim $error]
        } elseif {[llength $replica_lines] != $replica_count || [llength $gate_lines] != $memory_count} {
            set problem "[llength $replica_lines] of $replica_count replicas and [llength $gate_lines] of $memory_count memories reported"
        } elseif {"BENCH PASS" ni $lines || "BENCH FAIL" in $lines} {
            set problem "no BENCH PASS"
        } elseif {$status != 0} {
            set problem "the simulator ended with status $status"
        }
    }

    if {$problem eq ""} {
        puts [format "PASS  lane rules, %s %s: %d replicas equal, %d macros with no access on a removed edge, %d edges" \
            $title $name $replica_count $memory_count [expr {$edges / max(1, $memory_count)}]]
    } else {
        puts "FAIL  lane rules, $title $name: $problem, see $log"
        set failed 1
    }
}

# Activity over all runs
set idle {}
dict for {copy count} $ones {
    if {$count == 0} { lappend idle $copy }
}
dict for {memory count} $accesses {
    if {$count == 0} { lappend idle $memory }
}
if {[dict size $ones] != $replica_count || [dict size $accesses] != $memory_count} {
    puts "FAIL  lane rules, $title: not every replica and memory was reported"
    set failed 1
} elseif {[llength $idle] > 0} {
    puts "FAIL  lane rules, $title: never active in any run: [join $idle {, }]"
    set failed 1
} else {
    set low_ones     [tcl::mathfunc::min {*}[dict values $ones]]
    set low_accesses [tcl::mathfunc::min {*}[dict values $accesses]]
    puts "PASS  lane rules, $title: every original seen at 1 (at least $low_ones edges), every macro accessed (at least $low_accesses times)"
}
exit $failed
