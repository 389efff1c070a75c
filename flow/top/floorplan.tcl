# ==========================================================================
# floorplan.tcl: outline, lanes, memories and taps of either top
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] macro_rules.tcl]

# The floorplan's own test plants a fault by settings read after these
if {[info exists ::env(FLOORPLAN_FAULT)]} {
    source $::env(FLOORPLAN_FAULT)
    puts "floorplan: planted fault from $::env(FLOORPLAN_FAULT)"
}

# Views and netlist
set read_physical 1
source $common_dir/views.tcl
read_verilog $results/synth/$design.v
link_design $design
read_sdc $top_sdc
source $platform/setRC.tcl

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
# A polygon die leaves the notch without rows and puts a blockage on every
# layer over it, so neither cells, grid nor routing enter it.
proc l_outline {top} {
    global notch_x notch_height die_width
    list 0 0  $notch_x 0  $notch_x $notch_height  $die_width $notch_height  $die_width $top  0 $top
}
# The rectangle is one box, with the same margin under its north edge.
if {$outline_shape eq "L"} {
    initialize_floorplan -site $site -die_area [l_outline $die_height] \
        -core_area [l_outline [expr {$die_height - $north_margin}]]
} else {
    initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
        -core_area [list 0 0 $die_width [expr {$die_height - $north_margin}]]
}
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block    [ord::get_db_block]
set core_top [$block dbuToMicrons [[$block getCoreArea] yMax]]
set row_step [$block dbuToMicrons [[[lindex [$block getRows] 0] getSite] getHeight]]

proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc snap_up   {value step} { expr {ceil($value / $step - 1e-6) * $step} }

# The one instance whose plain name matches, and its size in um
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan.tcl: $pattern matches [llength $found] macros"
    }
    return [lindex $found 0]
}
proc macro_size {inst} {
    set block [ord::get_db_block]
    set master [$inst getMaster]
    list [$block dbuToMicrons [$master getWidth]] [$block dbuToMicrons [$master getHeight]]
}
# Each macro is tried against those already placed before it is placed, so
# that the floorplan stops on an overlap whatever the placer would allow
proc place_at {inst x y orientation} {
    lassign [macro_size $inst] width height
    set name [string map {\\ ""} [$inst getName]]
    set faults [placement_faults $name [list $x $y [expr {$x + $width}] [expr {$y + $height}]] \
        [macro_halo [$inst getMaster]]]
    foreach fault $faults {
        puts "floorplan: $fault"
    }
    if {[llength $faults]} {
        error "floorplan.tcl: [llength $faults] macro faults, the first: [lindex $faults 0]"
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# --------------------------------------------------------------------------
# Lanes
# --------------------------------------------------------------------------
# The north arm is flush with the top row, the south arm with the bottom
# row. Two lanes stand a channel apart, flush with one end of their arm:
# the south arm's east end, and the north arm's end away from its strip.
# In the rectangle both arms span the die's width, flush east.
lassign [macro_size [find_macro u_lane0]] width height
if {abs($width - $lane_width) > 0.001 || abs($height - $lane_height) > 0.001} {
    error "floorplan.tcl: the lane is $width x $height um, the outline is built for $lane_width x $lane_height"
}
if {$outline_shape eq "L"} {
    set arms [dict create \
        north [list [snap_down [expr {$core_top - $lane_height}] $row_step] $notch_x $die_width \
            [expr {$north_arm_strip eq "east" ? "west" : "east"}]] \
        south [list 0.0 0.0 $notch_x east]]
} else {
    set arms [dict create \
        north [list [snap_down [expr {$core_top - $lane_height}] $row_step] 0.0 $die_width east] \
        south [list 0.0 0.0 $die_width east]]
}

dict for {name place} $lane_places {
    lassign [dict get $arms [dict get $place arm]] y west_edge east_edge flush
    if {$flush eq "east"} {
        set east_x [snap_down [expr {$east_edge - $lane_width}] $lane_step]
        set west_x [snap_up [expr {max($west_edge, $east_x - $lane_channel - $lane_width)}] $lane_step]
    } else {
        set west_x [snap_up $west_edge $lane_step]
        set east_x [snap_down [expr {$west_x + $lane_width + $lane_channel}] $lane_step]
    }
    set x [expr {[dict get $place side] eq "west" ? $west_x : $east_x}]
    if {$x < $west_edge - 1e-6 || $x + $lane_width > $east_edge + 1e-6} {
        error "floorplan.tcl: $name at $x um leaves its arm, $west_edge to $east_edge um"
    }
    place_at [find_macro $name] $x $y [dict get $place orientation]
}

set north_y [lindex [dict get $arms north] 0]
if {$outline_shape eq "L"} {
    puts [format "lanes: %.3f x %.3f um, corridors %.3f um (north arm) and %.3f um (south arm)" \
        $lane_width $lane_height [expr {$north_y - $notch_height}] [expr {$notch_height - $lane_height}]]
} else {
    puts [format "lanes: %.3f x %.3f um, hub band %.3f to %.3f um, corridors %.3f um (north) and %.3f um (south)" \
        $lane_width $lane_height $hub_bottom $hub_top [expr {$north_y - $hub_top}] [expr {$hub_bottom - $lane_height}]]
}

# --------------------------------------------------------------------------
# Hub cache banks
# --------------------------------------------------------------------------
# Slot s's two columns are centred on the s-th eighth of the hub's width at
# odd multiples, the upper banks flush with the top row and the lower banks
# under them. The west column is mirrored so that both pin edges face the
# channel. Steps of 0.048 um keep the banks' M4 pins on track. In the
# rectangle the hub is the die's width, and the upper banks stand against
# the north corridor at the L's height.
lassign [macro_size [find_macro [format $bank_pattern 0 0]]] bank_width bank_height
if {$outline_shape eq "L"} {
    set hub_width $notch_x
    set bank_top  $core_top
} else {
    set hub_width $die_width
    set bank_top  $hub_top
}
set upper_y [snap_down [expr {$bank_top - $bank_height}] $pin_step]
set lower_y [snap_down [expr {$upper_y - $bank_gap - $bank_height}] $pin_step]
for {set slot 0} {$slot < 4} {incr slot} {
    set centre [expr {$hub_width * (2 * $slot + 1) / 8.0}]
    set column_x [dict create \
        west [snap_down [expr {$centre - $bank_channel / 2 - $bank_width}] $site_step] \
        east [snap_up [expr {$centre + $bank_channel / 2}] $site_step]]
    foreach {bank place} $bank_places {
        lassign $place column level
        place_at [find_macro [format $bank_pattern $slot $bank]] [dict get $column_x $column] \
            [expr {$level eq "upper" ? $upper_y : $lower_y}] [dict get $bank_orients $column]
    }
}

# --------------------------------------------------------------------------
# Stream FIFO memories
# --------------------------------------------------------------------------
# A row west of the inside corner, just above the south corridor, memory 0
# nearest the corner. All are mirrored so that their pins face east toward
# the fetch pins and registers, each into a channel of its own. In the
# rectangle the row starts at the west edge, where the fetch pins are,
# memory 0 nearest it and every memory unmirrored, pins west.
lassign [macro_size [find_macro [format $fifo_pattern 0]]] fifo_width fifo_height
set fifo_y [snap_up [expr {$notch_height + $fifo_lift}] $pin_step]
for {set index 0} {$index < 4} {incr index} {
    if {$outline_shape eq "L"} {
        set east [expr {$notch_x - $fifo_corner_gap - $index * ($fifo_width + $fifo_channel)}]
        set x [snap_down [expr {$east - $fifo_width}] $site_step]
        set orientation MY
    } else {
        set x [snap_up [expr {$fifo_corner_gap + $index * ($fifo_width + $fifo_channel)}] $site_step]
        set orientation $fifo_orientation
    }
    place_at [find_macro [format $fifo_pattern $index]] $x $fifo_y $orientation
}

set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
        puts [format "macro %-48s %-3s at %8.3f %8.3f" [string map {\\ ""} [$inst getName]] \
            [$inst getOrient] [$block dbuToMicrons [[$inst getBBox] xMin]] \
            [$block dbuToMicrons [[$inst getBBox] yMin]]]
    }
}
puts "floorplan: $macros macros"

# The floorplan stops on a bank out of its column or orientation, and on
# two macros, or a macro and another's halo, that overlap
set faults [concat [bank_faults] [macro_overlap_faults]]
foreach fault $faults {
    puts "floorplan: $fault"
}
if {[llength $faults]} {
    error "floorplan.tcl: [llength $faults] macro faults, the first: [lindex $faults 0]"
}

# --------------------------------------------------------------------------
# No row under the north fetch pins
# --------------------------------------------------------------------------
# The M5 pin stubs on the notch's north edge cover the first row's VDD
# rail, so no M5 strap can reach it there. Cells of that row would draw
# their supply along 50 um of M2 rail, so the row is cut under the pins.
# The rectangle has no notch, and its fetch pins are on the west edge.
if {$outline_shape eq "L"} {
    set window [list [$block micronsToDbu $notch_x] [$block micronsToDbu $notch_height] \
        [$block micronsToDbu [expr {$notch_x + $fetch_north_span}]] \
        [$block micronsToDbu [expr {$notch_height + $pin_stub}]]]
    lassign $window cut_x0 cut_y0 cut_x1 cut_y1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $cut_y0 || [$box yMin] >= $cut_y1 || [$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1} continue
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        lassign [$row getOrigin] x y
        set x_end [$box xMax]
        odb::dbRow_destroy $row
        set west_sites [expr {($cut_x0 - $x) / $site_width}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $site_width
        }
        set east_x [expr {$x + int(ceil(double($cut_x1 - $x) / $site_width)) * $site_width}]
        set east_sites [expr {($x_end - $east_x) / $site_width}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $site_width
        }
        puts [format "floorplan: row %s cut from %.3f to %.3f um" $name \
            [$block dbuToMicrons [expr {$x + $west_sites * $site_width}]] [$block dbuToMicrons $east_x]]
    }
}

# --------------------------------------------------------------------------
# Taps, with the rows cut round the macros
# --------------------------------------------------------------------------
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $memory_halo -halo_width_y $memory_halo

report_design_area
save_stage 2_floorplan
