# ==========================================================================
# clock_tree.tcl: clk_core tree, memories on it, timing repair
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
open_stage_at 9_placed $lane_sdc $timing_corners
set block [ord::get_db_block]

# The platform prices clock wires at 51 ohm/um; the tree is routed on M4 to
# M6, where M5 has 19.
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Memory clock pins off the tree
# --------------------------------------------------------------------------
# The tree builder would give the staging memories a macro tree of their
# own, clocked well before the registers that they talk to. Their pins are
# hung on the register tree once it stands.
set memory_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $memory_clock_pin]
    if {[$pin getNet] eq "NULL"} {
        error "clock_tree.tcl: [$inst getName] has no clock"
    }
    lappend memory_clock_pins $pin
    $pin disconnect
}

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells \
    {*}[clock_tree_bounds $clock_max_skew $clock_max_slew]

# --------------------------------------------------------------------------
# Memory clock pins on the register tree
# --------------------------------------------------------------------------
# Each memory gets a buffer of its own beside its clock pin, driven from the
# net that feeds the leaf buffer nearest that pin, so it is clocked with the
# registers around it. Hung on the leaf net itself, its 25 fF pin would
# clock it and that leaf's registers about 35 ps late.
proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc pin_of {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            return $iterm
        }
    }
    return NULL
}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[pin_of $inst out] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves [list $inst {*}[box_centre [$inst getBBox]]]
            break
        }
    }
}
if {![llength $leaves]} {
    error "clock_tree.tcl: no leaf buffers found on the clock tree"
}

set index 0
set halo [$block micronsToDbu [expr {$macro_halo + 0.5}]]
foreach pin $memory_clock_pins {
    lassign [box_centre [$pin getBBox]] x y
    set best {}
    foreach leaf $leaves {
        lassign $leaf inst leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $inst $distance]
        }
    }
    set leaf [lindex $best 0]
    set feed [[pin_of $leaf in] getNet]

    set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_memory_$index]
    set net [odb::dbNet_create $block clknet_memory_$index]
    $net setSigType CLOCK
    [pin_of $buffer in] connect $feed
    [pin_of $buffer out] connect $net
    $pin connect $net

    # Beside the pin, just outside the halo, on the side that the pin faces
    set macro_box [[$pin getInst] getBBox]
    set width [[$buffer getMaster] getWidth]
    if {$x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set place_x [expr {[$macro_box xMax] + $halo}]
    } else {
        set place_x [expr {[$macro_box xMin] - $halo - $width}]
    }
    $buffer setLocation $place_x $y
    $buffer setPlacementStatus PLACED
    puts [format "memory %s clocked by %s from %s, beside leaf %s %.1f um away" \
        [string map {\\ ""} [[$pin getInst] getName]] [$buffer getName] [$feed getName] \
        [$leaf getName] [$block dbuToMicrons [lindex $best 1]]]
    incr index
}
detailed_placement

# --------------------------------------------------------------------------
# Port budgets follow the tree
# --------------------------------------------------------------------------
estimate_parasitics -placement
follow_tree $lane_sdc

report_clock_latency -digits 1
report_clock_skew -digits 1
report_corners clock_tree $timing_corners

# --------------------------------------------------------------------------
# Timing repair, setup at SS and hold at both corners
# --------------------------------------------------------------------------
# Hold repair also pads the staging memories' inputs, which need 50 ps.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
report_corners repaired $timing_corners
report_design_area

# Tree and repair cells join the grid
global_connect

save_stage 10_clock_tree
