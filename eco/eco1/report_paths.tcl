# ==========================================================================
# report_paths.tcl: ECO 1 paths at SS and FF
# ==========================================================================

source [file join [file dirname [info script]] .. .. flow common stage.tcl]
source [file join [file dirname [info script]] .. .. flow top settings.tcl]
source [file join [file dirname [info script]] .. .. flow top corners.tcl]
open_clocked_stage final $func_sdc
extract_routed

# Ends that the report condition and the new read-back bits reach: the
# message load, the decoder's state and long_owed registers and the message
# clock gate's enable, timed to the gate's clock pin
set block [ord::get_db_block]
set ends {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_decoder\.(pending_(data|flag|user)|state|long_owed)} $name]} {
        lappend ends [get_pins [$inst getName]/D]
    }
}
lappend ends [get_pins u_decoder.u_message_gate.u_icg/ENA]

set report $results/reports/changed_paths.rpt
file mkdir [file dirname $report]
set channel [open $report w]
foreach {corner delay check} {SS max setup FF min hold} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -corner $corner -to $ends \
                      -group_path_count 1000 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        set end [get_full_name [$path pin]]
        if {![info exists worst_end($end,$check)] || $slack < $worst_end($end,$check)} {
            set worst_end($end,$check) $slack
        }
    }
}
foreach key [lsort [array names worst_end]] {
    lassign [split $key ,] end check
    puts $channel [format "changed %-48s %-5s %7.1f ps" $end $check $worst_end($key)]
}

# Worst path through each new cell
foreach inst [$block getInsts] {
    if {![string match eco1_* [$inst getName]]} continue
    foreach {corner delay check} {SS max setup FF min hold} {
        set paths [find_timing_paths -path_delay $delay -corner $corner -through [get_pins [$inst getName]/Y]]
        foreach path $paths {
            puts $channel [format "changed through %-30s %-5s %7.1f ps to %s" [$inst getName] $check \
                [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
        }
    }
}
close $channel

with_output_to_variable text {
    report_checks -path_delay max -corner SS -to [get_pins u_decoder.u_message_gate.u_icg/ENA] \
        -format full_clock_expanded -fields {fanout capacitance slew} -digits 1
    report_checks -path_delay min -corner FF -to [get_pins u_decoder.u_message_gate.u_icg/ENA] \
        -format full_clock_expanded -fields {fanout capacitance slew} -digits 1
    report_checks -path_delay max -corner SS -to $ends -group_path_count 5 -format end
    report_checks -path_delay min -corner FF -to $ends -group_path_count 5 -format end
}
set channel [open $report a]
puts $channel $text
close $channel
