# ==========================================================================
# route.tcl: ECO 2 branches routed among held wiring
# ==========================================================================

# Every revision B wire stands in this session's DEF as special wiring,
# which neither router changes. Only the branch nets and the new nets are
# regular, and they are routed on M2 to M4 with pin access on M1, so that
# M5 to M9 and V4 to V9 stay as they are. The layers are this session's
# router arguments only; the block's routing layers stay those of the flow.
source [file join [file dirname [info script]] .. .. flow common stage.tcl]
set read_physical 1
set read_timing 0
uplevel #0 [list source $common_dir/views.tcl]
read_def $::env(SCRATCH_DEF)

set_routing_layers -signal M2-M4
global_route -congestion_report_file $results/reports/2_congestion.rpt -verbose

file mkdir $results/reports
detailed_route -bottom_routing_layer M1 -top_routing_layer M4 \
    -output_drc $results/reports/2_route_drc.rpt -verbose 1

write_def $::env(ROUTED_SCRATCH_DEF)
