#!/usr/bin/env tclsh
# ==========================================================================
# spare_map.tcl: spare-cell map of a level for the hand-off
# ==========================================================================

# Usage: spare_map.tcl OUT DEF LEFS [LANE_DEF LANE_MASTER]
# OUT is a CSV of every spare of DEF and, given a lane DEF, of every lane
# instance's spares in the level's coordinates. LEFS give the cells' sizes.
lassign $argv out def_file lefs lane_def lane_master
source [file join [file dirname [info script]] .. common spares.tcl]

# Cell sizes in um from the LEFs
set sizes {}
foreach lef $lefs {
    set channel [open $lef r]
    set macro ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
        if {$macro ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
            dict set sizes $macro [list $width $height]
            set macro ""
        }
    }
    close $channel
}
proc size_of {master} {
    if {![dict exists $::sizes $master]} {
        error "spare_map.tcl: no size for $master in the LEFs"
    }
    dict get $::sizes $master
}

set rows [list "instance,cell,x_um,y_um,orientation"]

# The level's own spares
set level [read_def_components $def_file spare_*]
set units [dict get $level units]
dict for {name entry} [dict get $level components] {
    lassign $entry master x y orient
    lappend rows [format "%s,%s,%.3f,%.3f,%s" $name $master \
        [expr {double($x) / $units}] [expr {double($y) / $units}] $orient]
}
set count [dict size [dict get $level components]]

# Each lane instance's spares, seen from the level
if {$lane_def ne ""} {
    set lane [read_def_components $lane_def spare_*]
    set lane_units [dict get $lane units]
    lassign [dict get $lane die] die_x0 die_y0 die_x1 die_y1
    set lane_width  [expr {double($die_x1 - $die_x0) / $lane_units}]
    set lane_height [expr {double($die_y1 - $die_y0) / $lane_units}]
    set instances [read_def_components $def_file *]
    dict for {instance entry} [dict get $instances components] {
        lassign $entry master x y orient
        if {$master ne $lane_master} continue
        set place_x [expr {double($x) / $units}]
        set place_y [expr {double($y) / $units}]
        dict for {name cell} [dict get $lane components] {
            lassign $cell cell_master cell_x cell_y cell_orient
            lassign [size_of $cell_master] width height
            set x0 [expr {double($cell_x) / $lane_units}]
            set y0 [expr {double($cell_y) / $lane_units}]
            lassign [box_in_parent [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]] \
                $lane_width $lane_height $place_x $place_y $orient] top_x top_y
            lappend rows [format "%s/%s,%s,%.3f,%.3f,%s" $instance $name $cell_master $top_x $top_y \
                [orient_in_parent $cell_orient $orient]]
            incr count
        }
    }
}

file mkdir [file dirname $out]
set channel [open $out w]
puts $channel [join $rows \n]
close $channel
puts "spare_map: $count spares of [file tail $def_file][expr {$lane_def eq "" ? "" : " and its lanes"}] to $out"
