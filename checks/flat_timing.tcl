# ==========================================================================
# flat_timing.tcl: top and lanes timed flat, one mode and corner
# ==========================================================================

# One session a corner, so that every view and parasitic file belongs to
# it. The lanes are their netlist, not their timing model, so paths that
# cross a lane's edge are timed through its cells.
set platform     $::env(FLOW_HOME)/platforms/asap7
set mode         $::env(FLAT_MODE)
set corner       $::env(FLAT_CORNER)
set sdc          $::env(FLAT_SDC)
set top_netlist  $::env(FLAT_TOP_NETLIST)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set top_spef     $::env(FLAT_TOP_SPEF)
set lane_spef    $::env(FLAT_LANE_SPEF)
set lanes        $::env(FLAT_LANES)
set parasitics   $::env(FLAT_PARASITICS)
set summary      $::env(FLAT_SUMMARY)
set report       $::env(FLAT_REPORT)
set periods      [expr {[info exists ::env(FLAT_PERIODS)] ? $::env(FLAT_PERIODS) : ""}]

# --------------------------------------------------------------------------
# Views at the corner
# --------------------------------------------------------------------------
# Standard cells in the releases that the platform names, every flavor,
# and the memories' one view
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {LVT RVT SLVT} {
    dict for {group release} $releases {
        set file $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib
        read_liberty [lindex [glob $file $file.gz] 0]
    }
}
set channel [open $::env(MACRO_LIST) r]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 3 && [string match fake* [lindex $line 0]]} {
        read_liberty [lindex $line 2]
    }
}
close $channel

# --------------------------------------------------------------------------
# Netlists, constraints and parasitics
# --------------------------------------------------------------------------
read_verilog $lane_netlist
read_verilog $top_netlist
link_design sie_top

# Behind a built tree the port budgets follow the clock arrival
if {$parasitics eq "extracted"} {
    set ::clock_tree_built 1
}
read_sdc $sdc
if {$parasitics eq "extracted"} {
    set_propagated_clock [all_clocks]
}

# A trial can tighten clocks one by one. Their uncertainty and port delays
# stay as the constraints set them.
foreach {clock period} $periods {
    set source [get_property [get_clocks $clock] sources]
    create_clock -name $clock -period $period $source
    puts "flat_timing: $clock period set to $period for this run"
}

read_spef $top_spef
foreach lane $lanes {
    read_spef -path $lane $lane_spef
}

# --------------------------------------------------------------------------
# Annotation
# --------------------------------------------------------------------------
# A driver without parasitics counts unless its net has no load or is held
# constant by a tie cell, directly or through buffers, and never switches.
proc driven_by_tie {pin} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set cell [get_property [get_property $pin instance] ref_name]
        if {[string match TIE* $cell]} { return 1 }
        if {![regexp {^(BUF|INV|HB)} $cell]} { return 0 }
        set inputs [get_pins -of_objects [get_property $pin instance] -filter "direction == input"]
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $inputs] -filter "direction == output"]
        if {[llength $drivers] != 1} { return 0 }
        set pin [lindex $drivers 0]
    }
    return 0
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set constant 0
set unloaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        lappend unannotated $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {$net eq "" ? {} : [concat \
        [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    if {![llength $loads]} {
        incr unloaded
    } elseif {[driven_by_tie $pin]} {
        incr constant
    } else {
        lappend unannotated $name
    }
}

# --------------------------------------------------------------------------
# Slack
# --------------------------------------------------------------------------
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

# Worst register paths into and out of the lanes, through their pins
set into_lanes {}
set out_of_lanes {}
foreach lane $lanes {
    lappend into_lanes   {*}[get_pins $lane/* -filter "direction == input"]
    lappend out_of_lanes {*}[get_pins $lane/* -filter "direction == output"]
}
set crossing {}
foreach {direction pins} [list into $into_lanes out_of $out_of_lanes] {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -from [all_registers] -through $pins \
                       -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            lappend crossing [format "%-6s %-5s none" $direction $check]
            continue
        }
        set path [lindex $paths 0]
        lappend crossing [format "%-6s %-5s %8.1f ps  %s to %s" $direction $check \
            [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
        set channel [open $report a]
        puts $channel "\nWorst $check path $direction the lanes"
        close $channel
        report_checks -path_delay $delay -from [all_registers] -through $pins -digits 1 >> $report
    }
}

# --------------------------------------------------------------------------
# Lane port times
# --------------------------------------------------------------------------
# Outside time at each lane pin in the lane's own terms: the data arrival
# at an input, or the time an output must be ready by, against the mean
# clock arrival at the lane's flops (midway between early and late, clock
# gates and memories left out, as the port budgets count it). The lane's
# input and output budgets are derived from this table.
proc lane_mean_clock {lane} {
    set total 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {![string match $lane/* [get_full_name $cell]]} continue
        if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]
                || abs($early) > 1e6 || abs($late) > 1e6} {
            continue
        }
        set total [expr {$total + ($early + $late) / 2.0}]
        incr count
    }
    if {!$count} {
        error "flat_timing.tcl: no flops in $lane"
    }
    return [expr {$total / $count}]
}

proc port_group {name} {
    foreach group {stage task probe_credit probe_rsp probe_req count rst_core_n scan_in scan_out scan_en test_mode} {
        if {[string match ${group}* $name]} { return $group }
    }
    return other
}

if {[info exists ::env(FLAT_PORT_TIMES)] && $mode eq "func"} {
    set period [get_property [get_clocks clk_core] period]
    set setup_uncertainty 30.0
    set delay [expr {$corner eq "FF" ? "min" : "max"}]
    set times {}
    foreach lane $lanes {
        set mean [lane_mean_clock $lane]
        foreach hpin [get_pins $lane/*] {
            set name [string range [get_full_name $hpin] [string length $lane/] end]
            set group [port_group $name]
            set net [get_nets -quiet $lane/$name]
            if {$net eq ""} continue
            if {[get_property $hpin direction] eq "input"} {
                set leaves [get_pins -quiet -of_objects $net -filter "direction == input"]
                set kind in
            } else {
                set leaves [get_pins -quiet -of_objects $net -filter "direction == output"]
                set kind out
            }
            foreach leaf $leaves {
                if {$kind eq "in"} {
                    set value [get_property $leaf arrival_${delay}]
                    if {![string is double -strict $value] || abs($value) > 1e6} continue
                    set outside [expr {$value - $mean}]
                } else {
                    set value [get_property $leaf required_${delay}]
                    if {![string is double -strict $value] || abs($value) > 1e6 || $delay eq "min"} continue
                    set outside [expr {$mean + $period - $setup_uncertainty - $value}]
                }
                set key "$kind $group"
                if {![dict exists $times $key] || ($delay eq "max" && $outside > [lindex [dict get $times $key] 0])
                        || ($delay eq "min" && $outside < [lindex [dict get $times $key] 0])} {
                    dict set times $key [list $outside $lane/$name]
                }
            }
        }
    }
    set channel [open $::env(FLAT_PORT_TIMES) w]
    puts $channel "# Generated by checks/flat_timing.tcl: lane pin times at $corner ($delay), ps from the lane's mean clock arrival"
    dict for {key entry} [lsort -stride 2 -index 0 $times] {
        puts $channel [format "%-3s %-13s %8.1f  %s" {*}$key {*}$entry]
    }
    close $channel
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
set label [expr {$parasitics eq "extracted" ? "extracted parasitics, propagated clocks" : "PLACEMENT ESTIMATES, ideal clocks"}]
foreach {clock period} $periods {
    append label ", $clock TIGHTENED to $period ps"
}
set lines {}
proc verdict {ok text} {
    upvar lines lines
    lappend lines [format "%-5s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
}
verdict [expr {$setup_wns >= 0}] [format "flat %-5s %s setup WNS %8.1f ps TNS %9.1f ps (%s)" \
    $mode $corner $setup_wns $setup_tns $label]
verdict [expr {$hold_wns >= 0}] [format "flat %-5s %s hold  WNS %8.1f ps TNS %9.1f ps (%s)" \
    $mode $corner $hold_wns $hold_tns $label]
set named [expr {[llength $unannotated] ? " ([lrange $unannotated 0 4])" : ""}]
verdict [expr {![llength $unannotated]}] [format "flat %-5s %s parasitics: %d loaded nets unannotated%s, %d constant and %d unloaded left out" \
    $mode $corner [llength $unannotated] $named $constant $unloaded]
foreach line $crossing {
    lappend lines "      flat $mode $corner worst crossing, $line"
}

set channel [open $summary w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength [lsearch -all $lines FAIL*]]} {
    exit 1
}
