# ==========================================================================
# settings.tcl: top floorplan, pin, grid and placement settings
# ==========================================================================

set top_sdc   constraints/sie_top.sdc
set func_sdc  constraints/sie_top_func.sdc
set shift_sdc constraints/sie_top_shift.sdc

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
# The L is built from the lane's outline: two lanes and a channel make a
# quadrant's width, and a lane and a corridor half the height. The fetch
# engine's notch is the lower right quadrant. The rows stop two rows short
# of the north edge, where the result pins on M5 would otherwise cut the top
# row's rails off from the M5 straps. Rows are 0.270 um and sites 0.054 um.
# The floorplan stops if the lane's abstract differs.
set site          asap7sc7p5t
set lane_master   sie_lane
set lane_width    106.110
set lane_height   99.900
set lane_channel  12.0
set corridor      20.0
set north_margin  0.540
set notch_width   [expr {2 * $lane_width + $lane_channel}]
set notch_height  [expr {$lane_height + $corridor}]
set die_width     [expr {2 * $notch_width}]
set die_height    [expr {2 * $notch_height + $north_margin}]
set notch_x       $notch_width

set signal_layers M2-M7
set clock_layers  M4-M7
set top_layer     M7
set supply_layers {M8 M9}

# --------------------------------------------------------------------------
# Lanes
# --------------------------------------------------------------------------
# The north arm sits on the corridor along the notch's north edge, the
# south arm under the corridor below the hub, each lane's ports toward its
# corridor. Steps of 0.576 um keep the lanes' south-edge pins on the M3, M5
# and M7 tracks.
set lane_step 0.576
set lane_places {
    u_lane0 {arm north side west orientation R0}
    u_lane1 {arm north side east orientation R0}
    u_lane2 {arm south side west orientation MX}
    u_lane3 {arm south side east orientation MX}
}

# --------------------------------------------------------------------------
# Memories
# --------------------------------------------------------------------------
# Slot s of the hub cache is banks 2s (even) and 2s+1 (odd). Each pair
# faces its pin edges across a channel for the bit select and the banks'
# hold buffers, and the pairs stand at even spacing across the hub.
set bank_pattern     {u_probe_path.u_cache.g_slot\[%d\].u_bank_%s.u_macro}
set bank_channel     10.0
set fifo_pattern     {u_stream_fifo.g_memory\[%d\].u_memory.u_macro}
set fifo_channel     10.0
set fifo_corner_gap  12.0
set fifo_lift        4.0
set memory_halo      2.0
set pin_step         0.048
set site_step        0.054
set tap_distance     25

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# Horizontal edges take pins on M5, vertical edges on M4, as 0.36 um stubs
# on the tracks. The windows are in um along their edge.
set pin_stub          0.36
set fetch_north_span  50.0
set pin_margin        0.2
set west_pin_margin   2.0

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------
# Layer, width, spacing (0 for an even split), pitch and offset in um
set grid_straps {
    M5 0.120 0.072  5.4 0.300
    M6 0.288 0.096  5.4 0.513
    M7 0.544 0      10.8 2.000
    M8 1.600 0      25.0 6.000
    M9 1.600 0      25.0 6.000
}
set lane_halo 0.5

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
# The top's own chains: three on clk_core and one on clk_fab
set scan_enable    scan_en
set scan_domains {
    clk_core {{scan_in[12] scan_in[13] scan_in[14]} {scan_out[12] scan_out[13] scan_out[14]}}
    clk_fab  {{scan_in[15]} {scan_out[15]}}
}
# First stages of synchronizers, on which no chain may end
set sync_first_stages {*stage1*}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
set place_density 0.60
