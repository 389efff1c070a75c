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

# SLVT cells are held back from synthesis, the tree and hold repair. Setup
# repair alone may swap or size a cell on a failing path to SLVT, so that
# the share stays with the paths that need it.
set slvt_cells {*_ASAP7_75t_SL}

proc repair_setup {args} {
    unset_dont_use $::slvt_cells
    set_dont_use $::dont_use_cells
    repair_timing -setup {*}$args
    set_dont_use $::slvt_cells
}
