# ==========================================================================
# check_floorplan.tcl: placed top against floorplan and scan targets
# ==========================================================================

# Reads the placed database, or the DEF named by CHECK_INPUT, and prints one
# line for each target; any failure ends the run with exit status 1.
source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] macro_rules.tcl]
source $common_dir/scan.tcl
source $common_dir/clock_gates.tcl
source $common_dir/spares.tcl

set input [expr {[info exists ::env(CHECK_INPUT)] ? $::env(CHECK_INPUT) : "$results/8_placed.odb"}]
set from_def [expr {[file extension $input] eq ".def"}]
if {$from_def} {
    set read_physical 1
    source $common_dir/views.tcl
    read_def $input
} else {
    source $common_dir/views.tcl
    read_db $input
}
read_sdc $top_sdc
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
puts "check_floorplan: $input"

set failures 0
proc verdict {name ok text} {
    puts [format "%-13s %-5s %s" $name [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {!$ok} { incr ::failures }
}
proc not_applicable {name text} {
    puts [format "%-13s %-5s %s" $name N/A $text]
}
proc um {dbu} { [ord::get_db_block] dbuToMicrons $dbu }
proc plain {object} { string map {\\ ""} [$object getName] }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }

# Whether two boxes {x0 y0 x1 y1} share area, less a tolerance
proc overlaps {a b {tolerance 0.001}} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 - $tolerance && $bx0 < $ax1 - $tolerance &&
          $ay0 < $by1 - $tolerance && $by0 < $ay1 - $tolerance}
}

# --------------------------------------------------------------------------
# Outline: the L and its notch at the lower right, or the rectangle
# --------------------------------------------------------------------------
if {$outline_shape eq "L"} {
    set expected [list [list 0 0] [list 0 $die_height] [list $die_width $die_height] \
        [list $die_width $notch_height] [list $notch_x $notch_height] [list $notch_x 0]]
    set corners [lmap point [[$block getDieAreaPolygon] getPoints] {
        list [um [lindex $point 0]] [um [lindex $point 1]]
    }]
    set same [expr {[llength $corners] == [llength $expected]}]
    foreach point $expected {
        set found 0
        foreach corner $corners {
            if {abs([lindex $corner 0] - [lindex $point 0]) < 0.001 && abs([lindex $corner 1] - [lindex $point 1]) < 0.001} {
                set found 1
            }
        }
        set same [expr {$same && $found}]
    }
    verdict outline $same [format "L of %.3f x %.3f um, notch %.3f x %.3f um: %s" \
        $die_width $die_height $notch_width $notch_height $corners]
} else {
    # The rectangle is the tile's slot, so its size comes from the
    # specification and not from the settings. The die's polygon may close
    # on its first point.
    set slot_size {214.236 360.240}
    set scale [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set points [[$block getDieAreaPolygon] getPoints]
    if {[llength $points] > 1 && [lindex $points 0] eq [lindex $points end]} {
        set points [lrange $points 0 end-1]
    }
    set corners [lmap point $points {
        list [um [lindex $point 0]] [um [lindex $point 1]]
    }]
    set slot [list 0 0 [expr {round([lindex $slot_size 0] * $scale)}] [expr {round([lindex $slot_size 1] * $scale)}]]
    set same [expr {[llength $points] == 4}]
    foreach value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] wanted $slot {
        if {abs($value - $wanted) > 1} { set same 0 }
    }
    set off_box 0
    foreach point $points {
        lassign $point x y
        if {$x ni [list [$die xMin] [$die xMax]] || $y ni [list [$die yMin] [$die yMax]]} { incr off_box }
    }
    verdict outline [expr {$same && !$off_box}] [format "die box %.3f x %.3f um with %d corners, %d off the box's corners, the specification's rectangle %.3f x %.3f um: %s" \
        [um [$die dx]] [um [$die dy]] [llength $points] $off_box {*}$slot_size $corners]
}

# --------------------------------------------------------------------------
# Notch size: the fetch engine's space as released in 1.1
# --------------------------------------------------------------------------
# The fetch engine abuts both notch edges, so the notch keeps release 1.1's
# size while the west half shrinks. The inside corner and the size are
# taken from the die's polygon, in database units, and not from the
# settings, whose arithmetic this item is meant to catch.
if {$outline_shape eq "L"} {
    set kept_notch {224.220 119.900}
    set scale [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set points [[$block getDieAreaPolygon] getPoints]
    set inside_corners {}
    foreach point $points {
        lassign $point x y
        if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
            lappend inside_corners $point
        }
    }
    if {[llength $inside_corners] == 1} {
        lassign [lindex $inside_corners 0] corner_x corner_y
        set measured [list [expr {[$die xMax] - $corner_x}] [expr {$corner_y - [$die yMin]}]]
        set lower_right [expr {[list [$die xMax] $corner_y] in $points && [list $corner_x [$die yMin]] in $points}]
        set kept [expr {$lower_right && [llength $points] == 6 &&
                        [lindex $measured 0] == round([lindex $kept_notch 0] * $scale) &&
                        [lindex $measured 1] == round([lindex $kept_notch 1] * $scale)}]
        verdict notch_size $kept [format "%.3f x %.3f um at the lower right, inside corner at %.3f %.3f um, release 1.1: %.3f x %.3f um" \
            [expr {double([lindex $measured 0]) / $scale}] [expr {double([lindex $measured 1]) / $scale}] \
            [expr {double($corner_x) / $scale}] [expr {double($corner_y) / $scale}] {*}$kept_notch]
    } else {
        verdict notch_size 0 "the die has [llength $inside_corners] inside corners, an L has one: $corners"
    }
} else {
    not_applicable notch_size "no notch, the fetch engine abuts the west edge"
}

# --------------------------------------------------------------------------
# Notch: no rows, cells or supply wires, and blockages on every layer
# --------------------------------------------------------------------------
if {$outline_shape eq "L"} {
    set notch [list $notch_x 0 $die_width $notch_height]
    set inside {}
    foreach row [$block getRows] {
        if {[overlaps [box_um [$row getBBox]] $notch]} { lappend inside "row [$row getName]" }
    }
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && [overlaps [box_um [$inst getBBox]] $notch]} { lappend inside [plain $inst] }
    }
    verdict notch_rows [expr {![llength $inside]}] "[llength $inside] rows or cells in the notch [lrange $inside 0 2]"

    set straps {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[overlaps [box_um $shape] $notch]} { lappend straps "[$net getName] [[$shape getTechLayer] getName]" }
            }
        }
    }
    verdict notch_grid [expr {![llength $straps]}] "[llength $straps] supply shapes in the notch [lrange $straps 0 2]"

    # Blockages on each routing layer must cover the whole notch
    set blocked {}
    foreach obstruction [$block getObstructions] {
        lassign [box_um [$obstruction getBBox]] x0 y0 x1 y1
        if {[[[$obstruction getBBox] getTechLayer] getType] ne "ROUTING"} continue
        if {$x0 <= $notch_x + 1e-4 && $y0 <= 1e-4 && $x1 >= $die_width - 1e-4 && $y1 >= $notch_height - 1e-4} {
            lappend blocked [[[$obstruction getBBox] getTechLayer] getName]
        }
    }
    set blocked [lsort -unique $blocked]
    set missing {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} { lappend missing [$layer getName] }
    }
    verdict notch_block [expr {![llength $missing]}] \
        "routing blockages over the notch on [join $blocked { }], missing on: $missing"
} else {
    foreach item {notch_rows notch_grid notch_block} {
        not_applicable $item "no notch, the fetch engine abuts the west edge"
    }
}

# --------------------------------------------------------------------------
# Lanes: orientation, arm, quadrant and channel
# --------------------------------------------------------------------------
set lane_boxes {}
# The rectangle's arms are held to the hub band and to the rows' ends
if {$outline_shape eq "rect"} {
    set die_box [box_um [$block getDieArea]]
    set row_bottom Inf
    set row_top -Inf
    foreach row [$block getRows] {
        lassign [box_um [$row getBBox]] x0 y0 x1 y1
        set row_bottom [expr {min($row_bottom, $y0)}]
        set row_top [expr {max($row_top, $y1)}]
    }
}
dict for {name place} $lane_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        verdict lane 0 "$name missing"
        continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    dict set lane_boxes $name [list $x0 $y0 $x1 $y1]
    if {$outline_shape eq "rect"} {
        set across [expr {$x0 >= [lindex $die_box 0] && $x1 <= [lindex $die_box 2]}]
        if {[dict get $place arm] eq "north"} {
            set in_arm [expr {$across && $y0 >= $hub_top && abs($y1 - $row_top) < 0.001}]
        } else {
            set in_arm [expr {$across && abs($y0 - $row_bottom) < 0.001 && $y1 <= $hub_bottom}]
        }
    } elseif {[dict get $place arm] eq "north"} {
        set in_arm [expr {$x0 >= $notch_x && $x1 <= $die_width && $y0 >= $notch_height && $y1 <= $die_height}]
    } else {
        set in_arm [expr {$x0 >= 0 && $x1 <= $notch_x && $y0 >= 0 && $y1 <= $notch_height}]
    }
    set orient [$inst getOrient]
    set text [format "%s %s arm, %s, at %.3f %.3f" $name [dict get $place arm] $orient $x0 $y0]
    if {$outline_shape eq "rect"} {
        append text [format " to %.3f %.3f, rows %.3f to %.3f, hub band %.3f to %.3f" $x1 $y1 $row_bottom $row_top $hub_bottom $hub_top]
    }
    verdict lane [expr {$in_arm && $orient eq [dict get $place orientation]}] $text
}
foreach {west east} {u_lane0 u_lane1 u_lane2 u_lane3} {
    if {![dict exists $lane_boxes $west] || ![dict exists $lane_boxes $east]} continue
    set channel [expr {[lindex [dict get $lane_boxes $east] 0] - [lindex [dict get $lane_boxes $west] 2]}]
    verdict channel [expr {$channel >= 0 && $channel <= $lane_channel + 0.001}] \
        [format "%s to %s: %.3f um, at most %.1f" $west $east $channel $lane_channel]
}
if {$outline_shape eq "rect"} {
    if {[dict size $lane_boxes] == 4} {
        set north_base [expr {min([lindex [dict get $lane_boxes u_lane0] 1], [lindex [dict get $lane_boxes u_lane1] 1])}]
        set south_top  [expr {max([lindex [dict get $lane_boxes u_lane2] 3], [lindex [dict get $lane_boxes u_lane3] 3])}]
        set north_corridor [expr {$north_base - $hub_top}]
        set south_corridor [expr {$hub_bottom - $south_top}]
        verdict corridors [expr {$north_corridor >= $corridor - 0.6 && $south_corridor >= $corridor - 0.6}] \
            [format "%.3f um north of the hub band, %.3f um south of it, at least %.1f" \
            $north_corridor $south_corridor [expr {$corridor - 0.6}]]
    }
} elseif {[dict exists $lane_boxes u_lane0] && [dict exists $lane_boxes u_lane2]} {
    set north_corridor [expr {[lindex [dict get $lane_boxes u_lane0] 1] - $notch_height}]
    set south_corridor [expr {$notch_height - [lindex [dict get $lane_boxes u_lane2] 3]}]
    verdict corridors [expr {$north_corridor >= $corridor - 0.6 && $south_corridor >= $corridor - 0.6}] \
        [format "%.3f um along the notch, %.3f um under the hub" $north_corridor $south_corridor]
}

# --------------------------------------------------------------------------
# Memories: orientation and pin edges toward their logic
# --------------------------------------------------------------------------
# x of the mean signal pin of an instance, in um
proc pin_edge {inst} {
    set xs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} { lappend xs [um [[$iterm getBBox] xMin]] }
    }
    expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}
}
proc macro_named {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [plain $inst]]} { return $inst }
    }
    return NULL
}
# Banks by query, every hardened block under the cache: sixteen, four a
# slot, each in its column and orientation with its pin edge toward the
# slot's channel, the two of a column two tracks apart
set faults [bank_faults]
lassign [cache_banks] banks strays
set count 0
dict for {slot row} $banks { incr count [dict size $row] }
verdict banks [expr {![llength $faults]}] \
    "$count banks in [dict size $banks] slots, [llength $faults] faults [lrange $faults 0 1]"

# No two macros overlap, and none enters another's halo; a column's two
# banks count as one. The top holds 24 macros: four lanes, sixteen
# banks and four FIFO memories. With the lanes' sixteen staging memories
# the design holds 36 memory macros.
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macro_count }
}
set faults [macro_overlap_faults]
verdict macros [expr {$macro_count == 24 && ![llength $faults]}] \
    "$macro_count macros at the top (24 expected), [llength $faults] overlaps or halo faults [lrange $faults 0 1]"

# FIFO memories in their row, pins east in the L and west in the rectangle
if {$outline_shape eq "L"} {
    set fifo_ok 1
    set fifo_text {}
    for {set index 0} {$index < 4} {incr index} {
        set inst [macro_named [format $fifo_pattern $index]]
        if {$inst eq "NULL"} { set fifo_ok 0; continue }
        set east [expr {[pin_edge $inst] > [um [[$inst getBBox] xMax]] - 1}]
        set near [expr {[um [[$inst getBBox] xMax]] <= $notch_x && [um [[$inst getBBox] yMin]] >= $notch_height}]
        set fifo_ok [expr {$fifo_ok && $east && $near && [$inst getOrient] eq "MY"}]
        lappend fifo_text [format "%d at %.1f" $index [um [[$inst getBBox] xMin]]]
    }
    verdict fifo $fifo_ok "FIFO memories west of the inside corner, pins east: [join $fifo_text {, }]"
} else {
    # One row in the hub band from the west edge, memory 0 first and a pin
    # channel of fifo_corner_gap, rounded up to a site, from the edge
    set fifo_ok 1
    set fifo_text {}
    set row_y {}
    set east_end 0.0
    for {set index 0} {$index < 4} {incr index} {
        set inst [macro_named [format $fifo_pattern $index]]
        if {$inst eq "NULL"} {
            set fifo_ok 0
            lappend fifo_text "$index missing"
            continue
        }
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {$row_y eq ""} { set row_y $y0 }
        set west [expr {[pin_edge $inst] < $x0 + 1}]
        set in_band [expr {$y0 >= $hub_bottom && $y1 <= $hub_top && abs($y0 - $row_y) < 0.001}]
        if {$index == 0} {
            set in_order [expr {$x0 - [lindex $die_box 0] <= $fifo_corner_gap + $site_step + 0.001}]
        } else {
            set in_order [expr {$x0 >= $east_end - 0.001}]
        }
        set east_end $x1
        set fifo_ok [expr {$fifo_ok && $west && $in_band && $in_order && [$inst getOrient] eq "R0"}]
        lappend fifo_text [format "%d at %.3f %.3f %s" $index $x0 $y0 [$inst getOrient]]
    }
    verdict fifo $fifo_ok "FIFO memories in one row at the west end of the hub band, R0, pins west: [join $fifo_text {, }]"
}

# --------------------------------------------------------------------------
# Pins: sides by interface and the fetch windows
# --------------------------------------------------------------------------
# Box of each signal port's pin in um
set pins {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] { dict set pins [$term getName] [box_um $shape] }
    }
}
proc bit_of {name} { expr {[regexp {\[([0-9]+)\]$} $name -> bit] ? $bit : -1} }

# Each rule: ports, a test of the pin's box {x0 y0 x1 y1}, the edge. The
# fetch data bits go by their index: low (63:0) and high (255:64).
if {$outline_shape eq "L"} {
    set rules {
        {clk_* rst_* scan_* test_mode}
        {[lindex $box 0] == 0}
        {west edge}

        {result_*}
        {abs([lindex $box 3] - $die_height) < 0.001}
        {north edge}

        {fetch_tvalid fetch_tlast fetch_tready low}
        {abs([lindex $box 2] - $notch_x) < 0.001 && [lindex $box 1] >= $lane_height && [lindex $box 3] <= $notch_height}
        {notch's west edge between the south lanes and the hub}

        {high}
        {abs([lindex $box 1] - $notch_height) < 0.001 && [lindex $box 0] >= $notch_x && [lindex $box 2] <= $notch_x + $fetch_north_span}
        {notch's north edge near the inside corner}
    }
} else {
    # The fetch window on the west edge runs from the south lanes' top to the
    # lowest bank's bottom, and the result window over the channel between
    # lanes 0 and 1, both by query
    set south_top [lindex $die_box 3]
    if {[dict exists $lane_boxes u_lane2] && [dict exists $lane_boxes u_lane3]} {
        set south_top [expr {max([lindex [dict get $lane_boxes u_lane2] 3], [lindex [dict get $lane_boxes u_lane3] 3])}]
    }
    set bank_bottoms {}
    dict for {slot row} $banks {
        dict for {bank inst} $row { lappend bank_bottoms [um [[$inst getBBox] yMin]] }
    }
    set bank_bottom [expr {[llength $bank_bottoms] ? [tcl::mathfunc::min {*}$bank_bottoms] : 0.0}]
    set channel_west 0.0
    set channel_east 0.0
    if {[dict exists $lane_boxes u_lane0] && [dict exists $lane_boxes u_lane1]} {
        set channel_west [lindex [dict get $lane_boxes u_lane0] 2]
        set channel_east [lindex [dict get $lane_boxes u_lane1] 0]
    }
    set rules {
        {clk_* rst_* scan_* test_mode}
        {abs([lindex $box 0] - [lindex $die_box 0]) < 0.001}
        {west edge}

        {result_*}
        {abs([lindex $box 3] - [lindex $die_box 3]) < 0.001 && [lindex $box 0] >= $channel_west && [lindex $box 2] <= $channel_east}
        {north edge over the channel between lanes 0 and 1}

        {fetch_*}
        {abs([lindex $box 0] - [lindex $die_box 0]) < 0.001 && [lindex $box 1] >= $south_top && [lindex $box 3] <= $bank_bottom}
        {west edge between the south lanes and the lowest bank}
    }
}
set unplaced [lmap term [$block getBTerms] {
    expr {[$term getSigType] ni {POWER GROUND} && ![dict exists $pins [$term getName]] ? [$term getName] : [continue]}
}]
verdict pins_placed [expr {![llength $unplaced]}] "[dict size $pins] signal ports placed, [llength $unplaced] without a pin [lrange $unplaced 0 2]"

foreach {patterns test text} $rules {
    set count 0
    set wrong {}
    dict for {name box} $pins {
        set bit [bit_of $name]
        set member 0
        foreach pattern $patterns {
            if {$pattern eq "low" && [string match fetch_tdata* $name] && $bit < 64} { set member 1 }
            if {$pattern eq "high" && [string match fetch_tdata* $name] && $bit >= 64} { set member 1 }
            if {[string match $pattern $name]} { set member 1 }
        }
        if {!$member} continue
        incr count
        if {![expr $test]} { lappend wrong $name }
    }
    verdict pin_side [expr {$count > 0 && ![llength $wrong]}] "$count ports on the $text, [llength $wrong] off it [lrange $wrong 0 3]"
}

# The 64-bit groups stand in memory order: east from the inside corner on
# the L's north notch edge, from group 3 up to group 0 on the rectangle's
# west edge with each group's bits upward
if {$outline_shape eq "L"} {
    set spans {}
    foreach group {1 2 3} {
        set xs {}
        for {set bit [expr {64 * $group}]} {$bit < 64 * $group + 64} {incr bit} {
            if {[dict exists $pins "fetch_tdata\[$bit\]"]} { lappend xs [lindex [dict get $pins "fetch_tdata\[$bit\]"] 0] }
        }
        lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    }
    set in_order [expr {[lindex $spans 0 1] < [lindex $spans 1 0] && [lindex $spans 1 1] < [lindex $spans 2 0]}]
    verdict fetch_order $in_order "groups 1, 2 and 3 east from the corner: $spans"
} else {
    set spans {}
    set unordered {}
    foreach group {3 2 1 0} {
        set ys {}
        for {set bit [expr {64 * $group}]} {$bit < 64 * $group + 64} {incr bit} {
            if {[dict exists $pins "fetch_tdata\[$bit\]"]} { lappend ys [lindex [dict get $pins "fetch_tdata\[$bit\]"] 1] }
        }
        set upward [expr {[llength $ys] == 64}]
        foreach lower [lrange $ys 0 end-1] upper [lrange $ys 1 end] {
            if {$upper <= $lower} { set upward 0 }
        }
        if {!$upward} { lappend unordered $group }
        lappend spans [expr {[llength $ys] ? [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]] : {0 0}}]
    }
    set in_order [expr {![llength $unordered]}]
    foreach lower [lrange $spans 0 end-1] upper [lrange $spans 1 end] {
        if {[lindex $lower 1] >= [lindex $upper 0]} { set in_order 0 }
    }
    verdict fetch_order $in_order \
        "groups 3, 2, 1 and 0 up the west edge at $spans, bits upward in each, groups out of bit order: [expr {[llength $unordered] ? [join $unordered {, }] : {none}}]"
}

# --------------------------------------------------------------------------
# Fetch pins: offsets from the inside corner as released in 1.1
# --------------------------------------------------------------------------
# The fetch engine's pins face these, so each shape keeps its layer, edge
# and corners relative to the inside corner, to within a database unit.
# The reference rows hold port, layer, edge and dx0 dy0 dx1 dy1 in um.
if {$outline_shape eq "L"} {
    set reference_file [file join [file dirname [info script]] fetch_pins_release_1_1.txt]
    set reference {}
    set differ {}
    if {[file readable $reference_file]} {
        set channel [open $reference_file r]
        set number 0
        foreach line [split [read $channel] \n] {
            incr number
            if {[regexp {^\s*(#|$)} $line]} continue
            if {[llength $line] != 7} {
                lappend differ "reference line $number malformed"
                continue
            }
            lassign $line port layer edge x0 y0 x1 y1
            dict set reference $port [list $layer $edge {*}[lmap value [list $x0 $y0 $x1 $y1] {
                expr {round($value * $scale)}
            }]]
        }
        close $channel
    }
    if {![dict size $reference]} {
        lappend differ "no reference rows in $reference_file"
    }
    if {[llength $inside_corners] != 1} {
        lappend differ "no inside corner"
    }

    set fetch_ports [lmap term [$block getBTerms] {
        expr {[string match fetch_* [$term getName]] ? $term : [continue]}
    }]
    if {![llength $differ]} {
        foreach term $fetch_ports {
            set name [$term getName]
            set boxes {}
            foreach pin [$term getBPins] { lappend boxes {*}[$pin getBoxes] }
            if {[llength $boxes] != 1} {
                lappend differ "$name ([llength $boxes] shapes)"
                continue
            }
            set box [lindex $boxes 0]
            set offsets [list [expr {[$box xMin] - $corner_x}] [expr {[$box yMin] - $corner_y}] \
                [expr {[$box xMax] - $corner_x}] [expr {[$box yMax] - $corner_y}]]
            lassign $offsets x0 y0 x1 y1
            set edge off
            if {abs($x1) <= 1 && $y1 <= 1} { set edge west }
            if {abs($y0) <= 1 && $x0 >= -1} { set edge north }
            set found [list [[$box getTechLayer] getName] $edge {*}$offsets]
            set text [format "%s %s %s %s" $name [lindex $found 0] $edge \
                [lmap value $offsets {format %.3f [expr {double($value) / $scale}]}]]
            if {![dict exists $reference $name]} {
                lappend differ "$text (not in release 1.1)"
                continue
            }
            set released [dict get $reference $name]
            set matches [expr {[lrange $found 0 1] eq [lrange $released 0 1]}]
            foreach value [lrange $found 2 end] wanted [lrange $released 2 end] {
                if {abs($value - $wanted) > 1} { set matches 0 }
            }
            if {!$matches} {
                lappend differ [format "%s (release 1.1: %s %s %s)" $text {*}[lrange $released 0 1] \
                    [lmap value [lrange $released 2 end] {format %.3f [expr {double($value) / $scale}]}]]
            }
        }
        set present [lmap term $fetch_ports {$term getName}]
        foreach port [dict keys $reference] {
            if {$port ni $present} { lappend differ "$port (missing)" }
        }
    }
    set text "[llength $fetch_ports] fetch pins against [dict size $reference] rows of release 1.1, [llength $differ] differ"
    if {[llength $differ]} {
        append text ": [join [lrange $differ 0 2] {, }]"
    }
    verdict fetch_offsets [expr {[llength $fetch_ports] > 0 && ![llength $differ]}] $text
} else {
    not_applicable fetch_offsets "no inside corner to measure from, the west edge's fetch pins are held by pin_side and fetch_order"
}

# --------------------------------------------------------------------------
# Scan: the top's four chains, one clock each
# --------------------------------------------------------------------------
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} { incr scan_flops }
    if {[string match DFF* $master] && ![is_spare $inst]} { incr plain_flops }
}
set chained 0
dict for {clock ports} $scan_domains {
    set domain {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        dict set domain [get_full_name $cell] 1
    }
    foreach scan_in [lindex $ports 0] scan_out [lindex $ports 1] {
        if {[catch {trace_scan_chain $scan_in $scan_out} chain]} {
            verdict chain 0 $chain
            continue
        }
        set foreign [lmap inst $chain {expr {[dict exists $domain [plain $inst]] ? [continue] : [plain $inst]}}]
        set last [plain [lindex $chain end]]
        set on_sync 0
        foreach pattern $sync_first_stages {
            if {[string match $pattern $last]} { set on_sync 1 }
        }
        verdict chain [expr {[llength $chain] > 0 && !$on_sync && ![llength $foreign]}] \
            "$scan_in -> $scan_out on $clock: [llength $chain] flops, [llength $foreign] of another clock, last $last"
        incr chained [llength $chain]
    }
}
verdict chains [expr {$chained == $scan_flops && $plain_flops == 0}] \
    "the top's chains hold $chained of $scan_flops scan flops, $plain_flops plain flops left"

# --------------------------------------------------------------------------
# Spare cells: the top's clusters on their grid, tied, fixed, out of scan
# --------------------------------------------------------------------------
# An ECO's top names its table of used spares in CHECK_SPARES_USED
set spares_used [expr {[info exists ::env(CHECK_SPARES_USED)] ? $::env(CHECK_SPARES_USED) : ""}]
set scan_ins [concat {*}[lmap {clock ports} $scan_domains {lindex $ports 0}]]
check_spares [top_spare_regions] $memory_halo [memory_gate_keepouts $memory_halo $memory_gate_limit] \
    $spare_count_slack $spare_reach {clk_core clk_fab} $scan_ins $from_def $spares_used

# --------------------------------------------------------------------------
# Spare cells in the lanes: each instance the lane that holds them
# --------------------------------------------------------------------------
# LANE_SPARE_DEF names the lane's placed or final DEF. Every instance must
# be that lane's master and size, and the lane must hold its planned
# clusters complete and fixed. Their places are printed in top coordinates.
set lane_def [file join [file dirname $results] $lane_master 9_placed.def]
if {[info exists ::env(LANE_SPARE_DEF)]} {
    set lane_def $::env(LANE_SPARE_DEF)
}
set lane_settings [interp create]
$lane_settings eval [list source [file join [file dirname [info script]] .. lane settings.tcl]]
set lane_planned [$lane_settings eval {expr {$spare_merge_clusters + 2 * $spare_foot_clusters}}]
interp delete $lane_settings

set lane_layout {}
if {[file readable $lane_def]} {
    set lane_layout [read_def_components $lane_def spare_*]
}
set lane_clusters {}
set lane_faults {}
if {$lane_layout eq ""} {
    lappend lane_faults "$lane_def not readable"
} else {
    if {[dict get $lane_layout design] ne $lane_master} {
        lappend lane_faults "$lane_def holds [dict get $lane_layout design]"
    }
    dict for {name entry} [dict get $lane_layout components] {
        if {[regexp {^spare_([0-9]+)_} $name -> cluster]} {
            dict lappend lane_clusters [scan $cluster %d] [list $name {*}$entry]
        }
    }
    dict for {cluster cells} $lane_clusters {
        lassign [spare_layout $cluster] expected
        set found [lsort [lmap cell $cells {lrange $cell 0 1}]]
        if {$found ne [lsort [lmap cell $expected {lrange $cell 0 1}]]} {
            lappend lane_faults "cluster $cluster mix"
        }
        foreach cell $cells {
            if {[lindex $cell 5] ne "FIXED"} { lappend lane_faults "[lindex $cell 0] [lindex $cell 5]" }
        }
    }
    if {[dict size $lane_clusters] != $lane_planned} {
        lappend lane_faults "[dict size $lane_clusters] clusters of $lane_planned"
    }
}
set lane_units [expr {$lane_layout eq "" ? 1000 : [dict get $lane_layout units]}]
dict for {name place} $lane_places {
    set inst [$block findInst $name]
    set faults $lane_faults
    if {$inst eq "NULL"} {
        verdict lane_spares 0 "$name missing"
        continue
    }
    set master [$inst getMaster]
    if {[$master getName] ne $lane_master} { lappend faults "master [$master getName]" }
    if {$lane_layout ne "" && [dict get $lane_layout die] ne [list 0 0 \
            [expr {round([um [$master getWidth]] * $lane_units)}] [expr {round([um [$master getHeight]] * $lane_units)}]]} {
        lappend faults "die [dict get $lane_layout die] against the master's size"
    }
    lassign [box_um [$inst getBBox]] inst_x inst_y
    set height [um [$master getHeight]]
    set width  [um [$master getWidth]]
    set orient [def_orient [$inst getOrient]]
    dict for {cluster cells} $lane_clusters {
        set box {}
        foreach cell $cells {
            lassign $cell cell_name cell_master x y
            set cell_view [[ord::get_db] findMaster $cell_master]
            set cell_box [list [expr {double($x) / $lane_units}] [expr {double($y) / $lane_units}] \
                [expr {double($x) / $lane_units + [um [$cell_view getWidth]]}] \
                [expr {double($y) / $lane_units + [um [$cell_view getHeight]]}]]
            lassign [box_in_parent $cell_box $width $height $inst_x $inst_y $orient] x0 y0 x1 y1
            set box [expr {$box eq "" ? [list $x0 $y0 $x1 $y1] : [list [expr {min([lindex $box 0], $x0)}] \
                [expr {min([lindex $box 1], $y0)}] [expr {max([lindex $box 2], $x1)}] [expr {max([lindex $box 3], $y1)}]]}]
        }
        puts [format "lane_spares %s cluster %02d at %.3f %.3f um in the top" $name $cluster {*}[lrange $box 0 1]]
    }
    verdict lane_spares [expr {![llength $faults]}] \
        "$name is $lane_master [$inst getOrient], [dict size $lane_clusters] clusters of $lane_planned in [file tail $lane_def]: [llength $faults] faults [lrange $faults 0 2]"
}

# --------------------------------------------------------------------------
# Routing layers: signals up to M7, M8 and M9 for the supply only
# --------------------------------------------------------------------------
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# Layers that a routed wire reaches, vias' upper layers included
proc wire_layers {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layers {}
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        dict set layers [$decoder getLayer] 1
    }
    return [dict keys $layers]
}
set high {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            if {!$supply && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
                lappend high "[$net getName] [[$shape getTechLayer] getName]"
            }
        }
    }
    set wire [$net getWire]
    if {!$supply && $wire ne "NULL"} {
        foreach layer [wire_layers $wire] {
            if {[$layer getRoutingLevel] > $top_level} {
                lappend high "[$net getName] [$layer getName]"
            }
        }
    }
}
set pin_layers {}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [$shape getTechLayer]
            if {[$term getSigType] in {POWER GROUND}} {
                lappend pin_layers [$layer getName]
            } elseif {[$layer getRoutingLevel] > $top_level} {
                lappend high "[$term getName] [$layer getName]"
            }
        }
    }
}
set setting_ok [expr {[lindex [split $signal_layers -] 1] eq $top_layer && [lindex [split $clock_layers -] 1] eq $top_layer}]
if {!$from_def} {
    set setting_ok [expr {$setting_ok && [$block getMaxRoutingLayer] == $top_level}]
}
verdict layers [expr {![llength $high] && $setting_ok}] \
    "signal and clock routing up to $top_layer, [llength $high] signal shapes above it [lrange $high 0 2]"
set pin_layers [lsort -unique $pin_layers]
verdict supply [expr {$pin_layers eq [lindex $supply_layers end]}] \
    "supply pins on [join $pin_layers {, }], [join $supply_layers { and }] for the supply only"

# --------------------------------------------------------------------------
# Metal-ID ties
# --------------------------------------------------------------------------
source [file join [file dirname [info script]] check_metal_id.tcl]

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
