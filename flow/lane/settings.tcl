# ==========================================================================
# settings.tcl: lane floorplan, pin and placement settings
# ==========================================================================

set lane_sdc constraints/sie_lane.sdc

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
# Rows are 0.270 um and sites 0.054 um. The height is set by the memory
# column. The width in sites is the one that the outline trials chose: of
# the widths whose global route had no overflowed edge, the one whose
# placed utilization lay nearest 53% (release 1.1: 1,945 sites). A trial
# sets LANE_SITES; the floorplan check holds the built outline to
# lane_outline_sites.
set site         asap7sc7p5t
set core_rows    366
set lane_outline_sites 1851
set core_sites   $lane_outline_sites
if {[info exists ::env(LANE_SITES)] && $::env(LANE_SITES) ne ""} {
    set core_sites $::env(LANE_SITES)
}
set core_margin  0.540
set die_width    [expr {$core_sites * 0.054 + 2 * $core_margin}]
set die_height   [expr {$core_rows * 0.270 + 2 * $core_margin}]
set target_util  0.53

set signal_layers M2-M6
set clock_layers  M4-M6
set top_layer     M6

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
# Staging memory m holds list m / 2, half m % 2. List a stands in a column
# at the west edge, list b at the east edge, ping below pong. The kit puts
# the pins on the west edge, so the west column is mirrored to face the
# merge logic between the columns. The ping memories are also flipped
# upside down, so that the read data of both halves leave the column in one
# band round the middle (ping at the top of its memory, pong at the bottom
# of its own) and the band under the ping memories carries only the write
# data.
set macro_master   fakeram7_64x256
set macro_columns {
    west {pattern {u_staging.g_memory\[[01]\].*} orientations {R180 MY}}
    east {pattern {u_staging.g_memory\[[23]\].*} orientations {MX R0}}
}
# Ping below pong in each column, in the order of the orientations
set macro_stack_order {{*\[[02]\].*} {*\[[13]\].*}}
set macro_halo    2.0

# A gap between ping and pong, because the lowest read pin of the upper
# memory lies 48 nm above its edge and cannot be reached against the
# obstruction of a memory abutted below it
set macro_gap     0.540

# Each memory's clock gate stands within this distance of its clock pin, in
# um, so that the gated net is a short stub on the memory's own side
set memory_gate_limit 8.0
set tap_distance  25

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# All ports sit on the south edge, west to east in the order of the top's
# corridor, at even steps over the width less the corners, alternating M5
# and M3. Those under a macro column escape through the rows below it.
set pin_layers {M5 M3}
set pin_corner 1.0
set clock_port clk_core
set pin_groups {
    {clk_core rst_core_n test_mode scan_en scan_in* scan_out*}
    {stage_valid stage_half stage_list stage_addr* stage_data*}
    {task_valid task_half task_probe task_len_a* task_len_b* task_slot* task_base* task_epoch}
    {probe_req_valid probe_req_slot* probe_req_index* probe_credit probe_rsp_valid probe_rsp_hit}
    {count_valid count_half count_value* count_error count_epoch}
}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
set scan_chains     3
set scan_enable     scan_en
set scan_in_ports   {scan_in[0] scan_in[1] scan_in[2]}
set scan_out_ports  {scan_out[0] scan_out[1] scan_out[2]}
# First stages of synchronizers, on which no chain may end
set sync_first_stages {*stage1*}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
# Release 1.0 placed at 0.62 with the lane at 53% utilization. The clock
# gates took the cell area down to about 46% in the same outline, and the
# density follows it, so that the logic between the memory columns spreads
# instead of leaving a dense middle with empty margins. The placer swells
# cells until routes need at most 90% of the tracks, which leaves room for
# the buffers that repair adds after global routing.
set place_density      0.54
set place_route_target 0.85

# The placer's seed, left at its default in the build; LANE_PLACE_SEED sets
# another for the seed trials
set place_seed {}
if {[info exists ::env(LANE_PLACE_SEED)] && $::env(LANE_PLACE_SEED) ne ""} {
    set place_seed $::env(LANE_PLACE_SEED)
}

# Write-data drivers stand in this share of the channel between the memory
# columns, centred on it
set write_driver_share 0.5

# Strip along each column face, past its halo, kept clear of cells over
# the read-data pins of both halves, in um
set read_strip_width 3.0

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------
# Clusters stand across the merge region between the memory columns and in
# the rows under each column, where the south edge's port registers sit.
# Each region's count and row area give its pitch. Every register lies
# within spare_reach um of a cluster's centre. Names are
# spare_<cluster>_<cell><n>, with the tie net spare_<cluster>_low.
set spare_merge_clusters 16
set spare_foot_clusters  2
set spare_reach          20.0

# Regions {name x0 y0 x1 y1 count} in um, from the memory columns
proc lane_spare_regions {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set west_right [$core xMin]
    set east_left  [$core xMax]
    set west_bottom [$core yMax]
    set east_bottom [$core yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::macro_master} continue
        set box [$inst getBBox]
        if {[$box xMax] < $middle} {
            set west_right  [expr {max($west_right, [$box xMax])}]
            set west_bottom [expr {min($west_bottom, [$box yMin])}]
        } else {
            set east_left   [expr {min($east_left, [$box xMin])}]
            set east_bottom [expr {min($east_bottom, [$box yMin])}]
        }
    }
    set halo [$block micronsToDbu $::macro_halo]
    set um {{value} { [ord::get_db_block] dbuToMicrons $value }}
    list \
        [list merge [apply $um [expr {$west_right + $halo}]] [apply $um [$core yMin]] \
             [apply $um [expr {$east_left - $halo}]] [apply $um [$core yMax]] $::spare_merge_clusters] \
        [list west_foot [apply $um [$core xMin]] [apply $um [$core yMin]] \
             [apply $um $west_right] [apply $um [expr {$west_bottom - $halo}]] $::spare_foot_clusters] \
        [list east_foot [apply $um $east_left] [apply $um [$core yMin]] \
             [apply $um [$core xMax]] [apply $um [expr {$east_bottom - $halo}]] $::spare_foot_clusters]
}
