# ==========================================================================
# sie_top_shift.sdc: top constraints, scan shift mode
# ==========================================================================

# Clock periods and the bounds derived from them
source [file join [file dirname [info script]] periods.sdc]

# --------------------------------------------------------------------------
# Clocks, both driven by the tester at 100 MHz
# --------------------------------------------------------------------------
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_fab  -period $shift_period [get_ports clk_fab]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_fab}]
set_clock_uncertainty -hold  10 [get_clocks {clk_core clk_fab}]

# Shift mode holds the reset bypass high. scan_en is left free and has the
# scan ports' budget below on each clock, so that setup and hold from it to
# the SE pin of every scan flop and clock gate are checked at the shift
# period against the clock of each load.
set_case_analysis 1 [get_ports test_mode]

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
# Ports: 3.0 ns of the period outside on every port
# --------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk_fab]
set core   [at_mean_arrival clk_core]

# clk_fab: fetch stream from the abutting fetch engine
set_input_delay  {*}$fabric -max 3000 [get_ports {fetch_tdata[*] fetch_tvalid fetch_tlast}]
set_input_delay  {*}$fabric -min 0    [get_ports {fetch_tdata[*] fetch_tvalid fetch_tlast}]
set_output_delay {*}$fabric -max 3000 [get_ports fetch_tready]
set_output_delay {*}$fabric -min 0    [get_ports fetch_tready]

# clk_core: result stream to the reduction network across the tile
set_input_delay  {*}$core -max 3000 [get_ports result_tready]
set_input_delay  {*}$core -min 0    [get_ports result_tready]
set_output_delay {*}$core -max 3000 [get_ports {result_tdata[*] result_tvalid result_tlast result_tuser[*]}]
set_output_delay {*}$core -min 0    [get_ports {result_tdata[*] result_tvalid result_tlast result_tuser[*]}]

# Resets, taken from the pins under test_mode
set_input_delay {*}$core   -max 3000 [get_ports rst_core_n]
set_input_delay {*}$core   -min 0    [get_ports rst_core_n]
set_input_delay {*}$fabric -max 3000 [get_ports rst_fab_n]
set_input_delay {*}$fabric -min 0    [get_ports rst_fab_n]

# Scan: chains 0 to 14 on clk_core, chain 15 on clk_fab
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core   -max 3000 [get_ports [concat $core_scan_in test_mode]]
set_input_delay  {*}$core   -min 0    [get_ports [concat $core_scan_in test_mode]]
set_input_delay  {*}$fabric -max 3000 [get_ports {scan_in[15]}]
set_input_delay  {*}$fabric -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$core   -max 3000 [get_ports $core_scan_out]
set_output_delay {*}$core   -min 0    [get_ports $core_scan_out]
set_output_delay {*}$fabric -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0    [get_ports {scan_out[15]}]

# scan_en reaches the scan flops and clock gates of both domains, so it has
# the budget on each clock, and each load is checked for setup and hold
# against its own clock's budget. The budget on the other clock counts from
# that clock's mean arrival, which is no edge of the load's tree, so those
# pairs keep the shift period as a bound and no hold check.
set_input_delay {*}$core   -max 3000 [get_ports scan_en]
set_input_delay {*}$core   -min 0    [get_ports scan_en]
set_input_delay {*}$fabric -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0    -add_delay [get_ports scan_en]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_fab]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_fab] -through [get_ports scan_en] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -through [get_ports scan_en] -to [get_clocks clk_core]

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

# The reset ports are asynchronous and reach the first stages of their
# synchronizers, rst_core_n in both domains, within reset_bound past the 3.0 ns
# outside. The bypass that test_mode opens past the synchronizers is timed
# as it is.
set reset_stages [get_pins {
    u_core_reset_sync.stage1*/D
    u_result_reset_sync.stage1*/D
    u_fab_reset_sync.stage1*/D
    u_fetch_input.u_core_reset_sync.stage1*/D
}]
set_max_delay [expr {3000 + $reset_bound}] -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}] -to $reset_stages
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}] -to $reset_stages
