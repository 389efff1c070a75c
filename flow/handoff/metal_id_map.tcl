#!/usr/bin/env tclsh
# ==========================================================================
# metal_id_map.tcl: metal-ID ties of the top for the hand-off
# ==========================================================================

# Usage: metal_id_map.tcl OUT DEF
# OUT is a CSV of the sixteen ties of DEF, each with its place, its net and
# the number of pins that it drives. Each bit is driven by one tie of its
# pair, and that tie gives the bit's value.
lassign $argv out def_file
source [file join [file dirname [info script]] .. common spares.tcl]

set level [read_def_components $def_file *u_metal_id.*]
set units [dict get $level units]
set ties [dict get $level components]
if {[dict size $ties] != 16} {
    error "metal_id_map.tcl: [dict size $ties] metal-ID ties in $def_file, 16 expected"
}

# Net and load count of each tie's output, from the NETS section
set nets {}
set channel [open $def_file r]
set inside 0
set entry ""
while {[gets $channel line] >= 0} {
    if {!$inside} {
        if {[regexp {^NETS\s+\d+} $line]} { set inside 1 }
        continue
    }
    if {[regexp {^END NETS} $line]} break
    append entry " " $line
    if {[string first ";" $line] < 0} continue
    if {[regexp {^\s*-\s+(\S+)} $entry -> net]} {
        set pins [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} [lindex [split $entry +] 0]]
        foreach {match inst pin} $pins {
            set inst [string map {\\ ""} $inst]
            if {[dict exists $ties $inst]} {
                dict set nets $inst [list [string map {\\ ""} $net] [expr {[llength $pins] / 3 - 1}]]
            }
        }
    }
    set entry ""
}
close $channel

set rows [list "bit,tie,instance,cell,x_um,y_um,orientation,net,loads"]
set value 0
set found 0
foreach name [lsort -dictionary [dict keys $ties]] {
    if {![regexp {g_bit\[([0-9]+)\]\.u_tie_(high|low)$} $name -> bit side]} {
        error "metal_id_map.tcl: unexpected tie $name"
    }
    lassign [dict get $ties $name] master x y orient
    lassign [expr {[dict exists $nets $name] ? [dict get $nets $name] : {none 0}}] net loads
    if {$loads > 0 && $side eq "high"} {
        set value [expr {$value | (1 << $bit)}]
    }
    if {$loads > 0} {
        incr found
    }
    lappend rows [format "%d,%s,%s,%s,%.3f,%.3f,%s,%s,%d" $bit $side $name $master \
        [expr {double($x) / $units}] [expr {double($y) / $units}] $orient $net $loads]
}
if {$found != 8} {
    error "metal_id_map.tcl: $found ties drive a bit, 8 expected"
}

file mkdir [file dirname $out]
set channel [open $out w]
puts $channel [join $rows \n]
close $channel
puts [format "metal_id_map: 16 ties of %s, bits 7:0 read 0x%02X, to %s" [file tail $def_file] $value $out]
