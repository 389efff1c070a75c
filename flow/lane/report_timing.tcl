# ==========================================================================
# report_timing.tcl: placed lane at SS with ideal clocks, by mode
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source $common_dir/spares.tcl
set mode $::env(MODE)
open_stage 9_placed constraints/sie_lane_$mode.sdc
estimate_parasitics -placement

# Unconstrained endpoints, ports without delays, loops and clock faults,
# less the spare flops' tied clock pins
with_output_to_variable findings { check_setup -verbose }
set findings [drop_spare_clocks $findings]
if {[string trim $findings] ne ""} {
    puts $findings
    error "report_timing.tcl: the $mode constraints leave paths untimed"
}

set report $results/reports/9_placed_$mode.rpt
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 20 -format full \
    -fields {fanout capacitance slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
set channel [open $results/reports/9_placed_$mode.summary w]
puts $channel [format "mode %s setup_slack_ps %.1f tns_ps %.1f hold_slack_ps %.1f" \
    $mode $wns $tns $hold]
close $channel
puts [format "%s: worst setup slack %.1f ps, total negative %.1f ps, worst hold slack %.1f ps" \
    $mode $wns $tns $hold]
