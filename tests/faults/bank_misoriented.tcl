# ==========================================================================
# bank_misoriented.tcl: deliberate test bug, the west columns unmirrored
# ==========================================================================

# Floorplan settings read after the real ones: the west column of each slot
# stands in R0, so its banks' pin edges face away from the slot's channel.
dict set bank_orients west R0
