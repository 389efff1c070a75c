# ==========================================================================
# route.tcl: ECO 1 route of the touched nets among held wires
# ==========================================================================

# The router moves neighbours to make way for new wires. The DEF of this
# session holds every released wire as fixed but those beside the new
# cells' pins (hold_wires.py), so that only the touched nets and those few
# neighbours are routed. It starts from that DEF, since the database of
# the last stage holds the wires as routed.
source [file join [file dirname [info script]] .. .. flow common stage.tcl]
source [file join [file dirname [info script]] .. .. flow top settings.tcl]
set read_physical 1
set read_timing 0
uplevel #0 [list source $common_dir/views.tcl]
read_def $::env(HELD_DEF)

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $results/reports/2_congestion.rpt

lassign $route_layers bottom top
file mkdir $results/reports
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $results/reports/2_route_drc.rpt -verbose 1

write_def $::env(HELD_ROUTED_DEF)
