# ==========================================================================
# sie_top.sdc: top constraints for synthesis and layout
# ==========================================================================

# scan_en is left free, so that one layout meets both modes and shift paths
# get hold repair. Sign-off's functional mode holds it at 0 by case
# analysis, and its shift mode times it at 10 ns.

# Clock periods and the bounds derived from them
source [file join [file dirname [info script]] periods.sdc]

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab  -period $fabric_period [get_ports clk_fab]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_fab}]
set_clock_uncertainty -hold  10 [get_clocks {clk_core clk_fab}]

# test_mode is static in every mode. Left free at this period, it would put
# a port budget in front of the reset bypass and the whole reset tree, a
# path that only the 10 ns shift mode has.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The cache banks and FIFO memories (the kit's fakeram_ and fakeregfile_
# shapes) have a typical view only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_* */fakeregfile_*}]

# --------------------------------------------------------------------------
# Ports: drivers and loads
# --------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# --------------------------------------------------------------------------
# Ports: budgets against the mean clock arrival
# --------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk_fab]
set core   [at_mean_arrival clk_core]

# clk_fab: fetch stream from the abutting fetch engine
set_input_delay  {*}$fabric -max 470 [get_ports {fetch_tdata[*] fetch_tvalid fetch_tlast}]
set_input_delay  {*}$fabric -min 0   [get_ports {fetch_tdata[*] fetch_tvalid fetch_tlast}]
set_output_delay {*}$fabric -max 470 [get_ports fetch_tready]
set_output_delay {*}$fabric -min 0   [get_ports fetch_tready]

# clk_core: result stream to the reduction network across the tile. The
# layout takes 20 ps more than the 550 ps budget. Its sessions hold SS and
# FF at once, and their mean clock arrival falls on another register than a
# session of one corner finds, as sign-off's does: one build met the result
# port at +50.7 ps here and read +42.4 ps at SS alone.
set_input_delay  {*}$core -max 570 [get_ports result_tready]
set_input_delay  {*}$core -min 0   [get_ports result_tready]
set_output_delay {*}$core -max 570 [get_ports {result_tdata[*] result_tvalid result_tlast result_tuser[*]}]
set_output_delay {*}$core -min 0   [get_ports {result_tdata[*] result_tvalid result_tlast result_tuser[*]}]

# Resets, each on the clock of its own domain
set_input_delay {*}$core   -max 500 [get_ports rst_core_n]
set_input_delay {*}$core   -min 0   [get_ports rst_core_n]
set_input_delay {*}$fabric -max 500 [get_ports rst_fab_n]
set_input_delay {*}$fabric -min 0   [get_ports rst_fab_n]

# Scan: chains 0 to 14 on clk_core, chain 15 on clk_fab
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core   -max 500 [get_ports [concat $core_scan_in test_mode]]
set_input_delay  {*}$core   -min 0   [get_ports [concat $core_scan_in test_mode]]
set_input_delay  {*}$fabric -max 500 [get_ports {scan_in[15]}]
set_input_delay  {*}$fabric -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$core   -max 500 [get_ports $core_scan_out]
set_output_delay {*}$core   -min 0   [get_ports $core_scan_out]
set_output_delay {*}$fabric -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0   [get_ports {scan_out[15]}]

# scan_en reaches both domains, so it carries a budget on each clock
set_input_delay {*}$core   -max 500 [get_ports scan_en]
set_input_delay {*}$core   -min 0   [get_ports scan_en]
set_input_delay {*}$fabric -max 500 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0   -add_delay [get_ports scan_en]

# scan_en is one net timed against each domain's own clock. Its budget on
# the other clock meets the asynchronous edge pairs, which no tester makes.
set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_fab]
set_false_path -from [get_clocks clk_fab] -through [get_ports scan_en] -to [get_clocks clk_core]

# scan_en, scan_in and scan_out carry data only in shift mode, and scan_en
# is held at 0 in the functional mode, so the layout times only their hold
# at this period. The cut is safe because sign-off's shift mode times setup
# and hold on all three at 10 ns with 3.0 ns outside, scan_en against the
# clock of each load. The timing views are written without these lines.
set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
set_false_path -setup -to   [get_ports {scan_out[*]}]

# --------------------------------------------------------------------------
# Crossings between clk_core and clk_fab
# --------------------------------------------------------------------------
# Each crossing ends on a synchronizer's first stage and is bounded by
# crossing_bound, the shorter functional period, so that the Gray bits of a pointer
# and the levels of the clear handshake land within one cycle of each other.
# Hold is not checked across asynchronous clocks.
set fab_to_core [get_pins {
    u_stream_fifo.u_write_pointer_sync.stage1*/D
    u_stream_fifo.u_clear.u_fab_request_sync.stage1*/D
    u_stream_fifo.u_clear.u_fab_acknowledge_sync.stage1*/D
}]
set core_to_fab [get_pins {
    u_stream_fifo.u_read_pointer_sync.stage1*/D
    u_stream_fifo.u_clear.u_core_request_sync.stage1*/D
    u_stream_fifo.u_clear.u_core_acknowledge_sync.stage1*/D
}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fab]  -to $fab_to_core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $core_to_fab
set_false_path -hold -from [get_clocks clk_fab]  -to $fab_to_core
set_false_path -hold -from [get_clocks clk_core] -to $core_to_fab

# The tlast column is written on clk_fab and read on clk_core. An entry is
# read at least two clk_core cycles after its write pointer crosses, as the
# FIFO memories' data is, so crossing_bound bounds it as well.
set last_column [get_pins {u_stream_fifo.read_last*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fab] -to $last_column
set_false_path -hold -from [get_clocks clk_fab] -to $last_column

# The reset ports are asynchronous. With test_mode held at 0 the bypass
# cells pass nothing, so the ports reach only the first stages of their
# synchronizers, rst_core_n in both domains. Those paths are bounded by
# reset_bound, two clk_core periods, well inside the 16 ns minimum reset.
set reset_stages [get_pins {
    u_core_reset_sync.stage1*/D
    u_result_reset_sync.stage1*/D
    u_fab_reset_sync.stage1*/D
    u_fetch_input.u_core_reset_sync.stage1*/D
}]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}] -to $reset_stages
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}] -to $reset_stages
