# ==========================================================================
# clock_tree.tcl: clk_core tree through the gates, timing repair
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common corners.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] .. common clock_gates.tcl]
open_stage_at 9_placed $lane_sdc $timing_corners

# The platform prices clock wires at 51 ohm/um; the tree is routed on M4 to
# M6, where M5 has 19.
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------
# Each staging memory is clocked through its own gate, which stands beside
# its clock pin, so the gates' clock pins are the memories' sinks on the
# register tree.
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells \
    {*}[clock_tree_bounds $clock_max_skew $clock_max_slew]

# --------------------------------------------------------------------------
# Port budgets follow the tree
# --------------------------------------------------------------------------
estimate_parasitics -placement
follow_tree $lane_sdc

report_clock_skew -digits 1
report_corners clock_tree $timing_corners
foreach corner $timing_corners {
    report_gated_clocks clock_tree $corner
}

# --------------------------------------------------------------------------
# Timing repair, setup at SS and hold at both corners
# --------------------------------------------------------------------------
# Hold repair also pads the staging memories' inputs, which need 50 ps.
repair_design
repair_setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
report_corners repaired $timing_corners
report_memory_gates $memory_gate_limit
report_gate_enables repaired 10
report_design_area

# Tree and repair cells join the grid
global_connect

save_stage 10_clock_tree
