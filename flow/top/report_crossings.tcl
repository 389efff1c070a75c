# ==========================================================================
# report_crossings.tcl: global routes across the bank block's edges
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
set read_timing 0
source $common_dir/views.tcl
read_db $results/11_global_route.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
proc um {dbu} { [ord::get_db_block] dbuToMicrons $dbu }

# --------------------------------------------------------------------------
# Bank block and its spans
# --------------------------------------------------------------------------
# The block is the box round the cache banks, found by query. Along each
# horizontal edge the x axis splits into spans over bank columns and spans
# between them (the slot channels and the gaps between slot pairs).
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![string match $bank_cache [string map {\\ ""} [$inst getName]]]} continue
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
    lappend ys [$box yMin] [$box yMax]
}
if {![llength $columns]} {
    error "report_crossings.tcl: no cache banks"
}
set columns [lsort -unique -integer -index 0 $columns]
set block_y0 [tcl::mathfunc::min {*}$ys]
set block_y1 [tcl::mathfunc::max {*}$ys]
set die [$block getDieArea]

set spans {}
set x [$die xMin]
foreach column $columns {
    lassign $column x0 x1
    if {$x0 > $x} { lappend spans [list between $x $x0] }
    lappend spans [list bank $x0 $x1]
    set x $x1
}
if {$x < [$die xMax]} { lappend spans [list between $x [$die xMax]] }

# Vertical tracks of a layer within [x0, x1)
proc tracks_in {layer x0 x1} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$grid eq "NULL"} { return 0 }
    set count 0
    foreach x [$grid getGridX] {
        if {$x >= $x0 && $x < $x1} { incr count }
    }
    return $count
}

# --------------------------------------------------------------------------
# Guides that cross each edge, by layer and span kind
# --------------------------------------------------------------------------
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL" &&
        [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
        lappend layers $layer
    }
}
set guides {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        lappend guides [list [[$guide getLayer] getName] [$guide getBox]]
    }
}
puts [format "crossings: %d guides, bank block %.3f to %.3f um, %d columns" \
    [llength $guides] [um $block_y0] [um $block_y1] [llength $columns]]

foreach {edge y} [list north $block_y1 south $block_y0] {
    foreach layer $layers {
        set name [$layer getName]
        foreach kind {bank between} {
            set used 0
            set tracks 0
            foreach span $spans {
                lassign $span span_kind x0 x1
                if {$span_kind ne $kind} continue
                incr tracks [tracks_in $layer $x0 $x1]
                foreach guide $guides {
                    lassign $guide guide_layer box
                    if {$guide_layer ne $name} continue
                    if {[$box yMin] >= $y || [$box yMax] <= $y} continue
                    set gx [expr {([$box xMin] + [$box xMax]) / 2}]
                    if {$gx >= $x0 && $gx < $x1} { incr used }
                }
            }
            puts [format "crossings: %-5s edge y %8.3f %-3s over %-7s gcell routes %5d, tracks %5d" \
                $edge [um $y] $name [expr {$kind eq "bank" ? "banks" : "gaps"}] $used $tracks]
        }
    }
}
