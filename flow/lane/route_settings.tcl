# ==========================================================================
# route_settings.tcl: lane clock tree, repair, routing and fill settings
# ==========================================================================

# Setup is repaired at SS and hold at FF, in one session with both corners.
set timing_corners {SS FF}

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
# LVT buffers keep the insertion delay short, and the skew bound keeps the
# port registers near the mean arrival that the port budgets count from.
set clock_rc_layer    M5
set clock_root_cell   BUFx12f_ASAP7_75t_L
set clock_cells       {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew    25
set clock_max_slew    50

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------
# Margins in ps. The hold margin covers the spread between estimated and
# extracted wires and the few ps that flat timing at the top loses.
set setup_margin  20
set hold_margin   15

# Repair rounds on the detailed routes, each routed again where it changed,
# after swaps to SLVT on the short paths up to this share of the cells
set eco_rounds     1
set eco_slvt_share 10.0

# Hold repair may use the kit's delay cells, which the cell list bars
# elsewhere for their weak drive. More than half of the lane's hold buffers
# sit on scan hops from one flop's QN to the next one's SI, and with the
# delay cells the release seed took some 600 fewer hold cells in all,
# which leaves more of the merge region's tracks to the logic.
set hold_delay_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}

proc repair_hold {margin} {
    set cells [get_lib_cells $::hold_delay_cells]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $cells
}

# --------------------------------------------------------------------------
# Global routing
# --------------------------------------------------------------------------
# Share of each layer's tracks held back for the detailed router. With the
# spares in, single M2 edges at the column faces went over a quarter held
# back by one track, with free tracks left.
set route_adjustment 0.20

# The layers above M2 hold back less. At the gap between the ping and pong
# memories one line across the channel is crossed by every read bit, every
# write bit and about 400 logic nets, some 1,000 wires where a quarter held
# back leaves about 1,070 tracks, while the detailed router fills about three
# quarters of the real tracks there. A region adjustment cannot give that
# line alone more room, because the router then cuts the gcells on the
# region's edge to 2 tracks. At 0.909 ns, with a tenth held back, seeds 4 and
# 6 each left one vertical edge on that line over by a track beside the west
# column, so a twentieth is held back; the release seed still routes in
# detail with no violation.
set route_upper_layers     {M3 M4 M5 M6}
set route_upper_adjustment 0.05

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------
# Decaps first, largest to smallest, then fillers down to one site, in each
# threshold flavour, because a gap takes the implant of the cells beside it.
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

# --------------------------------------------------------------------------
# Final database
# --------------------------------------------------------------------------
# The stage that the final database is taken from
set final_source 15_leakage
