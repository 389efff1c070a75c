# ==========================================================================
# layout_hooks.tcl: options of the layout tool beyond OpenROAD's
# ==========================================================================

# The tree builder spends skew on data paths unless it is bounded, so the
# flow's skew and slew aims are passed to it as its own options.
proc clock_tree_bounds {max_skew max_slew} {
    list -max_skew $max_skew -max_slew $max_slew
}
