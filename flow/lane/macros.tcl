# ==========================================================================
# macros.tcl: staging macros in two columns, halos and taps
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
open_stage 2_floorplan $lane_sdc

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [$block dbuToMicrons [$core xMin]]
set core_right  [$block dbuToMicrons [$core xMax]]
set core_top    [$block dbuToMicrons [$core yMax]]

# Staging macros by name
proc macros_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[[$inst getMaster] getName] eq $::macro_master && [string match $pattern $name]} {
            lappend found $inst
        }
    }
    return $found
}

# Columns, flush with the core's north edge and its west or east edge,
# ping below pong with a gap between them
set placed 0
dict for {side column} $macro_columns {
    set insts [macros_matching [dict get $column pattern]]
    if {[llength $insts] != [llength $macro_stack_order]} {
        error "macros.tcl: [llength $insts] macros match the $side column, expected [llength $macro_stack_order]"
    }
    set stack {}
    foreach pattern $macro_stack_order {
        set found [lmap inst $insts {
            expr {[string match $pattern [string map {\\ ""} [$inst getName]]] ? $inst : [continue]}
        }]
        if {[llength $found] != 1} {
            error "macros.tcl: $side column has [llength $found] macros matching $pattern"
        }
        lappend stack [lindex $found 0]
    }
    set master [[lindex $stack 0] getMaster]
    set width  [$block dbuToMicrons [$master getWidth]]
    set height [$block dbuToMicrons [$master getHeight]]
    set x [expr {$side eq "west" ? $core_left : $core_right - $width}]
    set y [expr {$core_top - [llength $stack] * $height - ([llength $stack] - 1) * $macro_gap}]
    foreach inst $stack orientation [dict get $column orientations] {
        place_macro -macro_name [$inst getName] -location [list $x $y] \
            -orientation $orientation
        set y [expr {$y + $height + $macro_gap}]
        incr placed
    }
}
if {$placed != [llength [macros_matching *]]} {
    error "macros.tcl: $placed macros placed of [llength [macros_matching *]]"
}

# Halos: the taps cut the rows round each macro by the same margin
foreach inst [macros_matching *] {
    set_macro_halo -macro_name [$inst getName] -halo [list $macro_halo $macro_halo]
    set box [$inst getBBox]
    puts [format "macro %-40s %s at %.3f %.3f" [string map {\\ ""} [$inst getName]] \
        [$inst getOrient] [$block dbuToMicrons [$box xMin]] [$block dbuToMicrons [$box yMin]]]
}
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 3_macros
