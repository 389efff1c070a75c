# ==========================================================================
# sie_top_rect.tcl: the rectangle's settings, read after the L's
# ==========================================================================

# The derivative's slot in the accelerator's tile is a rectangle of
# 214.236 x 360.240 um (specification, the rectangle's section): the L's
# three arms in one column, south arm, hub band and north arm. The fetch
# engine abuts the west edge instead of a notch. Only what differs from
# the L is set here; the rest of the L's settings hold.
set outline_shape rect
set die_width     214.236
set die_height    360.240

# The hub band is the L's hub quadrant: it starts on the south corridor at
# the height of the L's notch and ends on the north corridor, where the L's
# core ended, so the bank block and the FIFO row keep the L's heights.
set hub_bottom    $notch_height
set hub_top       [expr {2 * $notch_height}]

# --------------------------------------------------------------------------
# Lanes
# --------------------------------------------------------------------------
# Both arms span the die's width, lanes 0 and 1 in the north arm (R0, ports
# south toward the north corridor), lanes 2 and 3 in the south arm (MX,
# ports north toward the south corridor), each pair a channel apart and
# flush with the east edge, as the L's south arm is.
set lane_places {
    u_lane0 {arm north side west orientation R0}
    u_lane1 {arm north side east orientation R0}
    u_lane2 {arm south side west orientation MX}
    u_lane3 {arm south side east orientation MX}
}

# --------------------------------------------------------------------------
# FIFO memories
# --------------------------------------------------------------------------
# The fetch engine abuts the west edge, so the FIFO row starts at the west
# end, memory 0 nearest the edge. The memories stand in R0, their pins west,
# each facing the fetch pins or the channel that the previous memory leaves;
# memory 0's pins face the edge across fifo_corner_gap.
set fifo_orientation R0

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# The west edge from the south lanes to the lowest bank takes the fetch
# stream at fetch_pin_pitch on M4, group 3 lowest and group 0 highest with
# the handshake above it, so that each group turns north into its memory's
# channel without crossing another. Clocks, resets, test and scan follow on
# M4 up to the lowest bank. The result stream leaves on the north edge on
# M5, over the channel between lanes 0 and 1.
set fetch_pin_pitch  0.192
set result_pin_margin 0.5

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------
# The hub band with both corridors, and the channel between the north lanes,
# where the result slice stands under the result pins: two clusters there,
# the rest by row area over the band. At 38 clusters the band's grid was
# ten cells across, and the cells over the gap between slots 1 and 2
# straddled bank columns and had no free place, which left a register in
# that gap 31.2 um from the nearest cluster. Eleven across put a cell's
# centre in that gap.
set spare_clusters         43
set spare_channel_clusters 2

proc top_spare_regions {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set um {{value} { [ord::get_db_block] dbuToMicrons $value }}
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::lane_master} continue
        dict set boxes [string map {\\ ""} [$inst getName]] [$inst getBBox]
    }
    foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
        if {![dict exists $boxes $name]} {
            error "top_spare_regions: no lane $name"
        }
    }
    set halo [$block micronsToDbu $::memory_halo]
    set south_top  [expr {max([[dict get $boxes u_lane2] yMax], [[dict get $boxes u_lane3] yMax])}]
    set north_base [expr {min([[dict get $boxes u_lane0] yMin], [[dict get $boxes u_lane1] yMin])}]
    set band [share_by_row_area [list [list hub_band [apply $um [$core xMin]] [apply $um [expr {$south_top + $halo}]] \
        [apply $um [$core xMax]] [apply $um [expr {$north_base - $halo}]]]] \
        [expr {$::spare_clusters - $::spare_channel_clusters}]]
    set channel [list north_channel [apply $um [expr {[[dict get $boxes u_lane0] xMax] + $halo}]] \
        [apply $um $north_base] [apply $um [expr {[[dict get $boxes u_lane1] xMin] - $halo}]] \
        [apply $um [$core yMax]] $::spare_channel_clusters]
    concat $band [list $channel]
}
