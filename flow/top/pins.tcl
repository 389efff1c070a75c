# ==========================================================================
# pins.tcl: ports by interface on the edges of either top
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
open_stage 2_floorplan $top_sdc

set block [ord::get_db_block]

proc bus {name first last} {
    set step [expr {$first <= $last ? 1 : -1}]
    set names {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Box of the one macro whose plain name matches, in um
proc macro_box {pattern} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
            set box [$inst getBBox]
            return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                $block dbuToMicrons $value
            }]
        }
    }
    error "pins.tcl: no macro matches $pattern"
}

# Ports in order from the low to the high end of a window on an edge line,
# at an even pitch of whole tracks (M4 and M5: offset 0.012, pitch 0.048 um).
# inside: the side of the line on which the die lies.
proc place_row {ports inside edge low high} {
    global pin_stub
    set track 0.048
    set count [llength $ports]
    set pitch [expr {floor(($high - $low) / $count / $track) * $track}]
    if {$pitch < 2 * $track} {
        error "pins.tcl: $count pins do not fit between $low and $high um"
    }
    set middle [expr {($low + $high - ($count - 1) * $pitch) / 2}]
    set first [expr {round(($middle - 0.012) / $track) * $track + 0.012}]
    set place $first
    set across [expr {$edge + [dict get {west -1 east 1 south -1 north 1} $inside] * $pin_stub / 2}]
    foreach port $ports {
        if {$inside in {west east}} {
            place_pin -pin_name $port -layer M4 -location [list $across $place] -pin_size [list $pin_stub 0.024]
        } else {
            place_pin -pin_name $port -layer M5 -location [list $place $across] -pin_size [list 0.024 $pin_stub]
        }
        set place [expr {$place + $pitch}]
    }
    puts [format "pins: %3d on %-3s %.2f from %.3f to %.3f um, %.3f um apart" \
        $count [expr {$inside in {west east} ? "x =" : "y ="}] $edge $first \
        [expr {$first + ($count - 1) * $pitch}] $pitch]
}

if {$outline_shape eq "L"} {
    # --------------------------------------------------------------------------
    # Fetch stream: the notch's edges at the inside corner
    # --------------------------------------------------------------------------
    # Bits 63:0 and the handshake on the notch's west edge between the south
    # lanes and the hub, bit 0 lowest like the data pins of FIFO memory 0.
    place_row [concat [bus fetch_tdata 0 63] fetch_tvalid fetch_tlast fetch_tready] \
        west $notch_x [expr {$lane_height + $pin_margin}] [expr {$notch_height - $pin_margin}]

    # Bits 255:64 on the notch's north edge. Memory 1 is nearest the corner, so
    # its group comes first, and each group runs from its top bit down, so that
    # the bus turns west into its memory's pins without crossing itself.
    place_row [concat [bus fetch_tdata 127 64] [bus fetch_tdata 191 128] [bus fetch_tdata 255 192]] \
        north $notch_height [expr {$notch_x + $pin_margin}] [expr {$notch_x + $fetch_north_span - $pin_margin}]

    # --------------------------------------------------------------------------
    # Result stream: north edge, over the reducer between slots 2 and 3
    # --------------------------------------------------------------------------
    set west_pair [macro_box [format $bank_pattern 2 [bank_at east upper]]]
    set east_pair [macro_box [format $bank_pattern 3 [bank_at west upper]]]
    place_row [concat [bus result_tdata 0 63] [bus result_tuser 0 1] result_tlast result_tvalid result_tready] \
        south $die_height [expr {[lindex $west_pair 2] + 1.0}] [expr {[lindex $east_pair 0] - 1.0}]

    # --------------------------------------------------------------------------
    # Clocks, resets, test and scan: west edge between lane 2 and slot 0's
    # west column
    # --------------------------------------------------------------------------
    set lane_box [macro_box u_lane2]
    set bank_box [macro_box [format $bank_pattern 0 [bank_at west lower]]]
    place_row [concat [bus scan_in 0 15] clk_core clk_fab rst_core_n rst_fab_n test_mode scan_en [bus scan_out 0 15]] \
        east 0.0 [expr {[lindex $lane_box 3] + $west_pin_margin}] [expr {[lindex $bank_box 1] - $west_pin_margin}]
} else {
    # ----------------------------------------------------------------------
    # Rectangle: fetch, clocks and test on the west edge, results north
    # ----------------------------------------------------------------------
    # The fetch stream from the south lanes' top up, at fetch_pin_pitch:
    # group 3 lowest and group 0 highest, bit 0 lowest in each group like
    # the memories' data pins, then the handshake. Each group runs east
    # along the corridor and turns north into its memory's channel, so the
    # lower groups go farther and no two cross.
    set lane_box [macro_box u_lane2]
    set fetch_low [expr {[lindex $lane_box 3] + $pin_margin}]
    set fetch_ports [concat [bus fetch_tdata 192 255] [bus fetch_tdata 128 191] [bus fetch_tdata 64 127] \
        [bus fetch_tdata 0 63] fetch_tvalid fetch_tlast fetch_tready]
    set fetch_high [expr {$fetch_low + [llength $fetch_ports] * $fetch_pin_pitch + $pin_margin / 2}]
    place_row $fetch_ports east 0.0 $fetch_low $fetch_high

    # Clocks, resets, test and scan above them, up to the lowest bank of
    # slot 0's west column
    set bank_box [macro_box [format $bank_pattern 0 [bank_at west lower]]]
    place_row [concat [bus scan_in 0 15] clk_core clk_fab rst_core_n rst_fab_n test_mode scan_en [bus scan_out 0 15]] \
        east 0.0 $fetch_high [expr {[lindex $bank_box 1] - $pin_margin}]

    # The result stream over the channel between lanes 0 and 1
    set west_lane [macro_box u_lane0]
    set east_lane [macro_box u_lane1]
    place_row [concat [bus result_tdata 0 63] [bus result_tuser 0 1] result_tlast result_tvalid result_tready] \
        south $die_height [expr {[lindex $west_lane 2] + $result_pin_margin}] [expr {[lindex $east_lane 0] - $result_pin_margin}]
}

set unplaced {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    error "pins.tcl: ports without a place: $unplaced"
}

save_stage 3_pins
