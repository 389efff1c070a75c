# ==========================================================================
# cells.tcl: cells barred from synthesis and layout
# ==========================================================================

# Weak xp and x1p drives crowd the routing. DFFHQx4 and the asynchronous
# and latch cells have no scan twin, and only ICGx1 may gate a clock.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# Scan flops go in after the floorplan, never in synthesis
set dont_use_synthesis {SDFH* SDFL*}
