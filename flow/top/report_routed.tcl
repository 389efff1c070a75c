# ==========================================================================
# report_routed.tcl: final top on extracted wires, by mode and corner
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set mode $::env(MODE)
open_clocked_stage final constraints/sie_top_$mode.sdc
extract_routed

set report $results/reports/final_$mode.rpt
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_clock_skew >> $report
report_clock_skew -hold >> $report
report_clock_latency -include_internal_latency >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Worst and total negative slack of each path group at each corner, in ps
set channel [open $results/reports/final_$mode.summary w]
foreach corner $corners {
    foreach group [sta::path_group_names] {
        foreach {check delay} {setup max hold min} {
            set worst {}
            set total 0.0
            foreach path [find_timing_paths -path_delay $delay -corner $corner -path_group [list $group] \
                              -group_path_count 100000 -endpoint_path_count 1] {
                set slack [sta::time_sta_ui [$path slack]]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
                if {$slack < 0} { set total [expr {$total + $slack}] }
            }
            if {$worst eq ""} continue
            set line [format "mode %-5s corner %s group %-10s %-5s wns_ps %7.1f tns_ps %9.1f worst_ps %7.1f" \
                $mode $corner [string map {" " _} $group] $check [expr {min($worst, 0)}] $total $worst]
            puts $channel $line
            puts $line
        }
    }
}
close $channel
source $common_dir/scan_enable_timing.tcl
report_scan_enable_timing $mode $corners $results/reports/final_${mode}_scan_en.txt
report_macro_clocks
