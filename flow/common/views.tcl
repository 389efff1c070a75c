# ==========================================================================
# views.tcl: kit views and the run-time macro list
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set vt_list  [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "LVT RVT"}]
set vt_tags  {LVT L RVT R SLVT SL}

# Macros only from the run-time list, which leaves out withdrawn shapes
set macro_views {}
set channel [open $::env(MACRO_LIST) r]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 3} {
        dict set macro_views [lindex $line 0] [lrange $line 1 2]
    }
}
close $channel
if {![dict size $macro_views]} {
    error "views.tcl: no macros in $::env(MACRO_LIST)"
}

# Physical views, for the stage that starts from the netlist
if {[info exists read_physical] && $read_physical} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_list {
        read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
    }
    dict for {name views} $macro_views {
        read_lef [lindex $views 0]
    }
}

# SS Liberty: standard cells first, since the first file sets the units.
# A picture needs none.
if {[info exists read_timing] && !$read_timing} {
    return
}
foreach vt $vt_list {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "views.tcl: expected one $group $vt SS library, found [llength $found]"
        }
        read_liberty [lindex $found 0]
    }
}
dict for {name views} $macro_views {
    read_liberty [lindex $views 1]
}

source [file join [file dirname [info script]] cells.tcl]
set_dont_use $dont_use_cells
if {"SLVT" in $vt_list} {
    set_dont_use $slvt_cells
}
