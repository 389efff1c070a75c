# ==========================================================================
# kit.tcl: kit and block views for the timing sessions
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set vt_list  $::env(VT_LIST)
set vt_tags  {LVT L RVT R SLVT SL}

# Releases as the platform names them, since some corners hold two
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

# The run-time macro list of the kit, and the hardened blocks that the
# hand-off folder holds as LEF and Liberty
set kit_macros {}
set channel [open $::env(HANDOFF_MACROS) r]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 3} {
        dict set kit_macros [lindex $line 0] [lrange $line 1 2]
    }
}
close $channel
set blocks [expr {[info exists ::env(HANDOFF_BLOCKS)] ? $::env(HANDOFF_BLOCKS) : ""}]

proc block_view {block suffix} {
    set file $::env(HANDOFF)/$block/$block$suffix
    if {![file exists $file]} {
        error "kit.tcl: no view $file"
    }
    return $file
}

proc read_views_lef {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach vt $::vt_list {
        read_lef $::platform/lef/asap7sc7p5t_28_[dict get $::vt_tags $vt]_1x_220121a.lef
    }
    dict for {name views} $::kit_macros {
        read_lef [lindex $views 0]
    }
    foreach block $::blocks {
        read_lef [block_view $block .lef]
    }
}

# Standard cells first, since the first file read sets the units
proc read_views_liberty {corner {scope {}}} {
    foreach vt $::vt_list {
        dict for {group release} $::releases {
            set file $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib
            set found [glob -nocomplain $file $file.gz]
            if {[llength $found] != 1} {
                error "kit.tcl: no $group $vt $corner library of release $release"
            }
            read_liberty {*}$scope [lindex $found 0]
        }
    }
    dict for {name views} $::kit_macros {
        read_liberty {*}$scope [lindex $views 1]
    }
    foreach block $::blocks {
        read_liberty {*}$scope [block_view $block _$corner.lib]
    }
}
