# ==========================================================================
# corners.tcl: SS and FF views for the stages behind placement
# ==========================================================================

# The standard cells and the lane have a view at each corner. The kit's
# memories have one typical view, which stands in at both, with the derate
# of the constraints.
set read_timing 0
uplevel #0 [list source $common_dir/views.tcl]

set corners {SS FF}
define_corners {*}$corners

# Releases as the platform names them, since some corners hold two
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach corner $corners {
    foreach vt $vt_list {
        dict for {group release} $releases {
            set file $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib
            set found [glob -nocomplain $file $file.gz]
            if {[llength $found] != 1} {
                error "corners.tcl: no $group $vt $corner library of release $release"
            }
            read_liberty -corner $corner [lindex $found 0]
        }
    }

    # The run-time list names the SS view of the lane, beside the others
    dict for {name views} $macro_views {
        set view [lindex $views 1]
        if {$name eq $lane_master} {
            set view [string map [list _SS.lib _$corner.lib] $view]
        }
        if {![file exists $view]} {
            error "corners.tcl: no $corner view of $name at $view"
        }
        read_liberty -corner $corner $view
    }
}

source $common_dir/cells.tcl
set_dont_use $dont_use_cells
if {"SLVT" in $vt_list} {
    set_dont_use $slvt_cells
}

# Options that only the installed layout tool takes
source [file join [file dirname [file dirname $common_dir]] tools layout_hooks.tcl]

# --------------------------------------------------------------------------
# Open a stage behind the clock tree
# --------------------------------------------------------------------------
# The tree is built, so the port budgets count from the registers' mean
# clock arrival and the clocks are propagated.
proc open_clocked_stage {previous sdc} {
    read_db $::results/$previous.odb
    source_layout_settings
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    source $::platform/setRC.tcl
    set_clock_wires
}

# Settings of the layout tool's own, which the tools folder keeps
proc source_layout_settings {} {
    if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
        uplevel #0 [list source $::env(LAYOUT_SETTINGS)]
    }
}

# The platform's clock wire estimate is 51 ohm/um, near M2's. The tree is
# routed on M5 and above, whose 19 ohm/um is used instead.
proc set_clock_wires {} {
    set_wire_rc -clock -layer $::clock_estimate_layer
}

# Worst setup and hold slack at each corner, in ps
proc report_corner_slacks {} {
    foreach corner $::corners {
        set line "corner $corner"
        foreach {check delay} {setup max hold min} {
            set slack none
            foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
                set value [sta::time_sta_ui [$path slack]]
                if {$slack eq "none" || $value < $slack} {
                    set slack $value
                }
            }
            if {$slack ne "none"} {
                set slack [format %.1f $slack]
            }
            append line " $check $slack"
        }
        puts $line
    }
}

# Clock arrival at each macro's clock pin against the registers' mean at
# SS, in ps. A lane's flops see its own insertion delay on top. The kit's
# memories do not mark their clock pins as such, so they go by name.
proc report_macro_clocks {} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set total 0.0
        set count 0
        set macro_pins {}
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
            set total [expr {$total + [clock_arrival $pin $name]}]
            incr count
        }
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            foreach iterm [$inst getITerms] {
                if {![string match *clk* [[$iterm getMTerm] getName]]} continue
                set pin [sta::db_to_sta_pin $iterm]
                if {[clock_arrival $pin $name] ne ""} {
                    lappend macro_pins $pin
                }
            }
        }
        set mean [expr {$total / $count}]
        puts [format "clock %s: %d register clock pins, mean arrival %.1f ps at SS" $name $count $mean]
        foreach pin [lsort -unique $macro_pins] {
            set arrival [clock_arrival $pin $name]
            puts [format "  %-58s %7.1f ps, %+6.1f from the mean" [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
        }
    }
}

# Mean of early and late rising arrival of a clock at a pin at SS, in ps
proc clock_arrival {pin clock} {
    with_output_to_variable text { report_arrival -scene SS -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Extracted parasitics of the routed metal, as sign-off takes them
proc extract_routed {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
}

# Failing setup and hold ends at each corner, and slew and load misses
proc timing_misses {{hold_floor 0}} {
    set misses 0
    foreach corner $::corners {
        foreach {delay floor} [list max 0 min $hold_floor] {
            foreach path [find_timing_paths -path_delay $delay -corner $corner \
                              -group_path_count 100000 -endpoint_path_count 1 -slack_max $floor] {
                incr misses
            }
        }
    }
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    incr misses [regexp -all -line {VIOLATED} $text]
    return $misses
}
