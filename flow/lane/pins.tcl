# ==========================================================================
# pins.tcl: lane ports on the south edge in corridor order
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
open_stage 3_macros $lane_sdc

set block [ord::get_db_block]

# Ports in group order, buses from bit 0 up
proc bit_index {name} {
    expr {[regexp {\[([0-9]+)\]$} $name -> index] ? $index : -1}
}
set ordered {}
set names [lmap term [$block getBTerms] {
    expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
}]
foreach group $pin_groups {
    foreach pattern $group {
        set matches [lsearch -all -inline -glob $names $pattern]
        if {![llength $matches]} {
            error "pins.tcl: no port matches $pattern"
        }
        set keyed [lmap name $matches {list [regsub {\[[0-9]+\]$} $name ""] [bit_index $name] $name}]
        foreach item [lsort -integer -index 1 [lsort -index 0 $keyed]] {
            set name [lindex $item 2]
            if {$name ni $ordered} {
                lappend ordered $name
            }
        }
    }
}
set missing [lmap name $names {expr {$name in $ordered ? [continue] : $name}}]
if {[llength $missing]} {
    error "pins.tcl: ports in no group: $missing"
}

# Span of the south edge
set west_edge $pin_corner
set east_edge [expr {[$block dbuToMicrons [[$block getDieArea] xMax]] - $pin_corner}]

# Even steps, alternating layers, each pin on a track of its layer
set count [llength $ordered]
set step  [expr {($east_edge - $west_edge) / $count}]
set index 0
foreach name $ordered {
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    set x [expr {$west_edge + ($index + 0.5) * $step}]
    place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
    incr index
}
puts [format "pins: %d on the south edge from %.3f to %.3f um, %.3f um apart" \
    $count $west_edge $east_edge $step]

save_stage 4_pins
