# ==========================================================================
# settings.tcl: lane floorplan, pin and placement settings
# ==========================================================================

set lane_sdc constraints/sie_lane.sdc

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
# Rows are 0.270 um and sites 0.054 um. The outline is derived from the
# first synthesis for 53% standard-cell utilization.
set site         asap7sc7p5t
set core_rows    366
set core_sites   1945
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
# at the west edge, list b at the east edge. The kit puts the pins on the
# west edge, so the west column is mirrored (MY) and both pin edges face the
# merge logic between the columns.
set macro_master   fakeram7_64x256
set macro_columns {
    west {pattern {u_staging.g_memory\[[01]\].*} orientation MY}
    east {pattern {u_staging.g_memory\[[23]\].*} orientation R0}
}
# Ping below pong in each column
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
set place_route_target 0.9

# Write-data drivers stand in this share of the channel between the memory
# columns, centred on it
set write_driver_share 0.5
