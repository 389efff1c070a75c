# ==========================================================================
# report_final.tcl: final lane timing at SS and FF, by mode
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source $common_dir/spares.tcl
set mode $::env(MODE)
set sdc  constraints/sie_lane_$mode.sdc
open_stage_at final $sdc $timing_corners
read_spef $results/final.spef
follow_tree $sdc

# The spare flops' tied clock pins are the only findings let through
with_output_to_variable findings { check_setup -verbose }
set findings [drop_spare_clocks $findings]
if {[string trim $findings] ne ""} {
    puts $findings
    error "report_final.tcl: the $mode constraints leave paths untimed"
}

set report $results/reports/final_$mode.rpt
file mkdir [file dirname $report]
report_clock_latency -digits 1 > $report
report_clock_skew -digits 1 >> $report
foreach corner $timing_corners {
    report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock \
        -fields {fanout capacitance slew} -digits 1 >> $report
    report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock \
        -fields {fanout capacitance slew} -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report

set channel [open $results/reports/final_$mode.summary w]
foreach corner $timing_corners {
    puts $channel [format "mode %s corner %s setup_slack_ps %.1f tns_ps %.1f hold_slack_ps %.1f hold_tns_ps %.1f" \
        $mode $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $channel
source $common_dir/scan_enable_timing.tcl
report_scan_enable_timing $mode $timing_corners $results/reports/final_${mode}_scan_en.txt
report_corners $mode $timing_corners
