# ==========================================================================
# bank_halo_between.tcl: deliberate test bug, a halo between a column's banks
# ==========================================================================

# Floorplan settings read after the real ones: the two banks of each column
# stand two memory halos apart, which makes a column 88 um tall and lands
# the columns over the FIFO row on its memories (slots 2 and 3 in the L,
# slots 0 and 1 in the rectangle).
set bank_gap [expr {2 * $memory_halo}]
