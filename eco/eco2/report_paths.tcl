# ==========================================================================
# report_paths.tcl: ECO 2 paths at SS and FF
# ==========================================================================

source [file join [file dirname [info script]] .. .. flow common stage.tcl]
source [file join [file dirname [info script]] .. .. flow top settings.tcl]
source [file join [file dirname [info script]] .. .. flow top corners.tcl]
open_clocked_stage final $func_sdc
extract_routed

set block [ord::get_db_block]
proc plain {name} { string map {\\ {}} $name }

# Message register bits 15:8, the ends that the change reaches
set ends {}
set epoch_regs {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[regexp {^u_decoder\.pending_data\[(8|9|1[0-5])\]} $name]} {
        lappend ends [get_pins [$inst getName]/D]
    }
    if {[regexp {^u_reducer\.open_epoch\[} $name]} {
        lappend epoch_regs [get_pins [$inst getName]/CLK]
    }
}

set report $results/reports/changed_paths.rpt
file mkdir [file dirname $report]
set channel [open $report w]

# Worst setup at SS and hold at FF of each end
foreach {corner delay check} {SS max setup FF min hold} {
    foreach end $ends {
        set path [lindex [find_timing_paths -path_delay $delay -corner $corner -to $end] 0]
        puts $channel [format "changed %-44s %-5s %7.1f ps" [plain [get_full_name $end]] $check \
            [sta::time_sta_ui [$path slack]]]
    }
}

# Hold at FF on the new paths, from the epoch register to each end
foreach end $ends {
    set path [lindex [find_timing_paths -path_delay min -corner FF -from $epoch_regs -to $end] 0]
    if {$path eq ""} {
        error "report_paths.tcl: no path from the epoch register to [get_full_name $end]"
    }
    puts $channel [format "epoch   %-44s hold  %7.1f ps from %s" [plain [get_full_name $end]] \
        [sta::time_sta_ui [$path slack]] [plain [get_full_name [$path startpoint]]]]
}

# The report kind's net: its driver, loads and worst slew against its limit
set user [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] {u_decoder.pending_user\\\[1\\\]*}] 0]
set kind [get_nets -of_objects [get_pins $user/D]]
set driver [get_pins -of_objects $kind -filter "direction==output"]
set loads [llength [get_pins -of_objects $kind -filter "direction==input"]]
with_output_to_variable kind_checks {
    report_check_types -max_slew -max_capacitance -net [get_full_name $kind] -verbose
}
if {![regexp -line {^slew\s+([0-9.]+)} $kind_checks -> kind_slew]
    || ![regexp {max slew\s+([0-9.]+)} $kind_checks -> slew_limit]} {
    error "report_paths.tcl: no slew of [get_full_name $kind] in its check"
}
puts $channel [format "kind    %-44s loads %d, driver %s, worst slew %.1f ps, limit %.1f ps" [get_full_name $kind] \
    $loads [plain [get_full_name $driver]] $kind_slew $slew_limit]
close $channel

with_output_to_variable text {
    report_net -digits 3 [get_full_name $kind]
    report_checks -path_delay max -corner SS -to $ends -group_path_count 8 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {fanout capacitance slew} -digits 1
    report_checks -path_delay min -corner FF -from $epoch_regs -to $ends -group_path_count 8 \
        -endpoint_path_count 1 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1
}
set channel [open $report a]
puts $channel $kind_checks
puts $channel $text
close $channel
