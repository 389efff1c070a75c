# ==========================================================================
# bank_halo_between.tcl: deliberate test bug, a halo between a column's banks
# ==========================================================================

# Floorplan settings read after the real ones: the two banks of each column
# stand two memory halos apart, which makes a column 88 um tall and lands
# slots 2's and 3's columns on the FIFO memories below them.
set bank_gap [expr {2 * $memory_halo}]
