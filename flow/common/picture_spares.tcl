# ==========================================================================
# picture_spares.tcl: a level's spare clusters, each one marked
# ==========================================================================

source [file join [file dirname [info script]] stage.tcl]
set read_physical 1
set read_timing   0
source $common_dir/views.tcl
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Clusters and the spares that an ECO used
# --------------------------------------------------------------------------
set used {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
    set channel [open $::env(USED_SPARES) r]
    foreach line [split [read $channel] \n] {
        if {[string match #* $line] || [string match instance,* $line] || $line eq ""} continue
        dict set used [lindex [split $line ,] 0] 1
    }
    close $channel
}

set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
        dict lappend clusters $cluster $inst
    }
}
if {![dict size $clusters]} {
    error "picture_spares.tcl: no spare cells in $::env(PICTURE_DEF)"
}

# --------------------------------------------------------------------------
# Marks: each cluster's cells, a cross on its centre and its number
# --------------------------------------------------------------------------
# A cluster is a few pixels wide on a whole level, so the cross and the
# number carry the mark. Red marks a cluster with a used spare.
set category [odb::dbMarkerCategory_createOrReplace $block spare_clusters]
set used_clusters {}
dict for {cluster insts} $clusters {
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach inst $insts {
        set is_used [dict exists $used [$inst getName]]
        gui::highlight_inst [$inst getName] [expr {$is_used ? 4 : 2}]
        if {$is_used} { dict set used_clusters $cluster 1 }
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set marker [odb::dbMarker_create $category]
    $marker addShape [odb::new_Point [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    add_label -position [list [$block dbuToMicrons $x0] [$block dbuToMicrons [expr {$y1 + 2 * ($y1 - $y0)}]]] \
        -anchor "bottom left" -size 12 -color [expr {[dict exists $used_clusters $cluster] ? "red" : "cyan"}] $cluster
}
gui::select_marker_category $category
puts "picture_spares: [dict size $clusters] clusters of [$block getName], [dict size $used] used spares in\
      [dict size $used_clusters] of them"

# --------------------------------------------------------------------------
# Whole level with a strip below it for the caption
# --------------------------------------------------------------------------
set die [$block getDieArea]
lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {$block dbuToMicrons $value}] x0 y0 x1 y1
set strip [expr {0.04 * ($y1 - $y0)}]
add_label -position [list [expr {$x0 + 1.0}] [expr {$y0 - $strip / 2}]] -anchor "left center" -size 12 -color white \
    "[$block getName]: [dict size $clusters] spare clusters[expr {[dict size $used] ? ", red where an ECO uses a spare" : ""}]"

foreach control {
    StdCells/Combinational StdCells/Sequential {StdCells/Level shifter}
    {StdCells/Clock tree/Clock gate} {StdCells/Clock tree/Buffer/Inverter}
    {StdCells/Buffers/Inverters/Timing opt.} StdCells/Buffers/Inverters/Netlist
    {Physical/Fill cell} {Physical/Tie high/low} Physical/Welltap Physical/Endcap
    Physical/Antenna Physical/Other
} {
    gui::set_display_controls Instances/$control visible false
}
save_image -resolution $::env(PICTURE_RESOLUTION) -area [list $x0 [expr {$y0 - $strip}] $x1 $y1] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(IMAGE)
