# ==========================================================================
# corners.tcl: open a layout stage at several timing corners
# ==========================================================================

# The Liberty releases that sign-off reads. The kit ships two SIMPLE releases
# at FF, so a plain glob would find both.
set liberty_releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

# Standard cells of every corner, then the macros, whose one view serves each
# corner. The first file read sets the units.
proc read_corner_libraries {corners} {
    set ::read_timing 0
    uplevel #0 [list source $::common_dir/views.tcl]
    unset ::read_timing

    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach vt $::vt_list {
            dict for {group release} $::liberty_releases {
                set pattern $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*
                set found [glob -nocomplain $pattern]
                if {[llength $found] != 1} {
                    error "corners.tcl: expected one file $pattern, found [llength $found]"
                }
                read_liberty {*}$scope [lindex $found 0]
            }
        }
        dict for {name views} $::macro_views {
            read_liberty {*}$scope [lindex $views 1]
        }
    }

    uplevel #0 [list source $::common_dir/cells.tcl]
    set_dont_use $::dont_use_cells
    if {"SLVT" in $::vt_list} {
        set_dont_use $::slvt_cells
    }
}

# Options that only the installed layout tool takes
source [file join [file dirname [file dirname $::common_dir]] tools layout_hooks.tcl]

# Views at the corners, the previous stage's database, constraints and wire
# values
proc open_stage_at {previous sdc corners} {
    read_corner_libraries $corners
    read_db $::results/$previous.odb
    read_constraints $sdc
    source $::platform/setRC.tcl
}

# Parasitics extracted from the routed wires reach the timer through a SPEF
# file, as at sign-off
proc extract_for_timing {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again after the parasitics
proc follow_tree {sdc} {
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
}

# Worst slack and TNS of setup and hold at each corner
proc report_corners {label corners} {
    foreach corner $corners {
        puts [format "%s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, hold tns %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}
