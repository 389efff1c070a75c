# ==========================================================================
# report_timing.tcl: placed top at SS with ideal clocks, by mode
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
set mode $::env(MODE)
open_stage 8_placed constraints/sie_top_$mode.sdc
estimate_parasitics -placement

set report $results/reports/8_placed_$mode.rpt
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

# Worst and total negative setup slack of each path group, from every endpoint
set channel [open $results/reports/8_placed_$mode.summary w]
foreach group [sta::path_group_names] {
    set worst {}
    set total 0.0
    set ends 0
    foreach path [find_timing_paths -path_delay max -path_group [list $group] \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} { set total [expr {$total + $slack}] }
        incr ends
    }
    if {$worst eq ""} continue
    set line [format "mode %s group %-12s endpoints %6d worst_ps %7.1f wns_ps %7.1f tns_ps %9.1f" \
        $mode $group $ends $worst [expr {min($worst, 0)}] $total]
    puts $channel $line
    puts $line
}
set line [format "mode %s hold_ps %.1f" $mode [worst_slack -min]]
puts $channel $line
puts $line
close $channel
