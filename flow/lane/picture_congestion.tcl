# ==========================================================================
# picture_congestion.tcl: the lane's placement with its routing demand and
# the gcell edges that global routing left over capacity
# ==========================================================================

# CONGESTION_DEF names the layout to draw (the globally routed lane, or the
# layout of a global route that stopped on overflow), and
# CONGESTION_REPORT the route's report of overflowed edges, drawn as
# markers; a route without overflow writes none.
source [file join [file dirname [info script]] .. common stage.tcl]
set read_physical 1
set read_timing   0
source $common_dir/views.tcl
read_def $::env(CONGESTION_DEF)

# Routing demand estimated from the placed pins (RUDY), over the cells
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY ShowLegend 1
gui::set_heatmap RUDY rebuild
if {[file exists $::env(CONGESTION_REPORT)] && [file size $::env(CONGESTION_REPORT)] > 0} {
    set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] overflow $::env(CONGESTION_REPORT)]
    puts "picture_congestion: [$category getMarkerCount] overflowed gcell edges marked"
    gui::select_marker_category $category
}
set block [ord::get_db_block]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {$block dbuToMicrons $value}]
save_image -resolution 0.1 -area $area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(IMAGE)
