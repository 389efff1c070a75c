#!/usr/bin/env tclsh
# ==========================================================================
# spare_map.tcl: spare-cell map of a level for the hand-off
# ==========================================================================

# Usage: spare_map.tcl [-used ECO=TABLE -pool POOL] OUT DEF LEFS [LANE_DEF LANE_MASTER]
# OUT is a CSV of every spare of DEF and, given a lane DEF, of every lane
# instance's spares in the level's coordinates. LEFS give the cells' sizes
# and pin directions. TABLE is an ECO's table of used spare pins
# (instance,cell,pin,net,bit,role); OUT then marks each spare that the ECO
# uses, and POOL lists the free spares by cluster and cell.
set options {}
while {[string match -* [lindex $argv 0]]} {
    dict set options [lindex $argv 0] [lindex $argv 1]
    set argv [lrange $argv 2 end]
}
lassign $argv out def_file lefs lane_def lane_master
source [file join [file dirname [info script]] .. common spares.tcl]

# Cell sizes in um and output pins from the LEFs
set sizes {}
set outputs {}
foreach lef $lefs {
    set channel [open $lef r]
    set macro ""
    set pin ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
        if {$macro eq ""} continue
        regexp {^\s*PIN\s+(\S+)} $line -> pin
        if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
            dict set sizes $macro [list $width $height]
        } elseif {[regexp {^\s*DIRECTION\s+OUTPUT} $line]} {
            dict lappend outputs $macro $pin
        } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $macro} {
            set macro ""
            set pin ""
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

# --------------------------------------------------------------------------
# Used spares of an ECO, held against the DEF's nets
# --------------------------------------------------------------------------
# Every pin that the table lists must be on the table's net in DEF, and
# every other spare pin on its cluster's tie net or open, so that the map
# never marks a spare from a table that the layout does not match.
proc read_used {table} {
    set used {}
    set channel [open $table r]
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string match #* $line] || [string match instance,* $line]} continue
        lassign [split $line ,] inst cell pin net bit role
        dict set used $inst cell $cell
        dict set used $inst pins $pin [list $net $bit $role]
    }
    close $channel
    if {![dict size $used]} {
        error "spare_map.tcl: no used spare in $table"
    }
    return $used
}

# Net of every spare pin in the NETS section of a DEF, as {inst pin} -> net
proc read_spare_pins {file} {
    set pins {}
    set channel [open $file r]
    set inside 0
    set entry ""
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            if {[regexp {^NETS\s+\d+} $line]} { set inside 1 }
            continue
        }
        if {[regexp {^END NETS} $line]} break
        if {$entry eq "" || [string first + $entry] < 0} { append entry " " $line }
        if {[string first ";" $line] < 0} continue
        if {[regexp {^\s*-\s+(\S+)} $entry -> net]} {
            foreach {match inst pin} [regexp -all -inline {\(\s*(spare_\S+)\s+(\S+)\s*\)} [lindex [split $entry +] 0]] {
                dict set pins [list $inst $pin] $net
            }
        }
        set entry ""
    }
    close $channel
    return $pins
}

proc check_used {used spares pins} {
    set wrong {}
    dict for {inst entry} $used {
        if {![dict exists $spares $inst]} {
            lappend wrong "$inst is no spare of the level"
            continue
        }
        if {[lindex [dict get $spares $inst] 0] ne [dict get $entry cell]} {
            lappend wrong "$inst is [lindex [dict get $spares $inst] 0], the table says [dict get $entry cell]"
        }
        dict for {pin values} [dict get $entry pins] {
            set net [expr {[dict exists $pins [list $inst $pin]] ? [dict get $pins [list $inst $pin]] : "open"}]
            if {$net ne [lindex $values 0]} {
                lappend wrong "$inst/$pin is on $net, the table says [lindex $values 0]"
            }
        }
    }
    dict for {key net} $pins {
        lassign $key inst pin
        if {[dict exists $used $inst] && [dict exists $used $inst pins $pin]} continue
        if {![regexp {^(spare_\d+_)} $inst -> prefix] || $net ne "${prefix}low"} {
            lappend wrong "$inst/$pin is on $net, which the table does not list"
        }
    }
    if {[llength $wrong]} {
        puts stderr "spare_map.tcl: [llength $wrong] differences between the used spares and the DEF:"
        foreach line [lrange $wrong 0 19] { puts stderr "  $line" }
        exit 1
    }
}

# The bit and role of a used spare, from its output pins
proc use_of {used inst} {
    set bits {}
    set roles {}
    set master [dict get $used $inst cell]
    dict for {pin values} [dict get $used $inst pins] {
        if {$pin ni [dict get $::outputs $master]} continue
        lappend bits [lindex $values 1]
        lappend roles [lindex $values 2]
    }
    list [join [lsort -unique $bits] ";"] [join [lsort -unique $roles] ";"]
}

# --------------------------------------------------------------------------
# The level's own spares
# --------------------------------------------------------------------------
set level [read_def_components $def_file spare_*]
set units [dict get $level units]
set spares [dict get $level components]
set design [dict get $level design]

set eco ""
set used {}
if {[dict exists $options -used]} {
    lassign [split [dict get $options -used] =] eco table
    set used [read_used $table]
    check_used $used $spares [read_spare_pins $def_file]
}

set header "instance,cell,x_um,y_um,orientation"
if {$eco ne ""} {
    append header ",used_by,bit,role"
}
set rows [list $header]
set free {}
proc add_row {name master x y orient owner cluster} {
    set row [format "%s,%s,%.3f,%.3f,%s" $name $master $x $y $orient]
    if {$::eco ne ""} {
        set inst [lindex [split $name /] end]
        if {$owner eq $::design && [dict exists $::used $inst]} {
            append row ",$::eco,[join [use_of $::used $inst] ,]"
        } else {
            append row ",,,"
            dict lappend ::free [list $owner $cluster $master] $inst
        }
    }
    lappend ::rows $row
}

dict for {name entry} $spares {
    lassign $entry master x y orient
    regexp {^spare_(\d+)_} $name -> cluster
    add_row $name $master [expr {double($x) / $units}] [expr {double($y) / $units}] $orient $design $cluster
}
set count [dict size $spares]

# --------------------------------------------------------------------------
# Each lane instance's spares, seen from the level
# --------------------------------------------------------------------------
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
            regexp {^spare_(\d+)_} $name -> cluster
            add_row $instance/$name $cell_master $top_x $top_y [orient_in_parent $cell_orient $orient] $instance $cluster
            incr count
        }
    }
}

file mkdir [file dirname $out]
set channel [open $out w]
puts $channel [join $rows \n]
close $channel
puts "spare_map: $count spares of [file tail $def_file][expr {$lane_def eq "" ? "" : " and its lanes"}] to $out"

# --------------------------------------------------------------------------
# Pool: the free spares by owner, cluster and cell
# --------------------------------------------------------------------------
# The owner is the level itself, or a lane instance, whose spares an ECO
# can reach only by changing the lane.
if {$eco ne ""} {
    set pool [list "owner,cluster,cell,free,instances"]
    set total 0
    foreach key [lsort -dictionary [dict keys $free]] {
        lassign $key owner cluster master
        set insts [lsort -dictionary [dict get $free $key]]
        lappend pool [join [list $owner $cluster $master [llength $insts] [join $insts " "]] ,]
        incr total [llength $insts]
    }
    set channel [open [dict get $options -pool] w]
    puts $channel [join $pool \n]
    close $channel
    puts "spare_map: [dict size $used] spares used by $eco, $total free to [dict get $options -pool]"
}
