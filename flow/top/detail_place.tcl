# ==========================================================================
# detail_place.tcl: port buffers, electrical repair, detailed placement
# ==========================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common clock_gates.tcl]
open_stage 7_scan_stitch $top_sdc

# Memory gates beside their clock pins
place_memory_gates $memory_halo
estimate_parasitics -placement

# A buffer on every port but the clocks. buffer_ports passes over ports held
# by case analysis, so those get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] in {POWER GROUND CLOCK}} continue
    if {[$term getName] in {clk_core clk_fab}} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set master [[[lindex $loads 0] getInst] getMaster]
        if {[string match BUF* [$master getName]]} continue
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
        -buffer_name port_[$term getName] -net_name port_[$term getName]
}

# Repairs take out buffers that they did not place, and a port whose buffer
# came from an earlier repair lost it (result_tready in the first routed
# top). Every port's buffer is therefore kept as it stands.
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] in {POWER GROUND CLOCK}} continue
    if {[$term getName] in {clk_core clk_fab}} continue
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}

# Slew, capacitance and fanout, the scan enable and reset trees among them
repair_design

# Setup with ideal clocks, ahead of the tree
repair_setup

detailed_placement
optimize_mirroring
check_placement -verbose
report_memory_gates $memory_gate_limit

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_gate_enables placed 10

# Port and repair buffers join the grid
global_connect

save_stage 8_placed
