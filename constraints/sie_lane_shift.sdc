# ==========================================================================
# sie_lane_shift.sdc: lane constraints, scan shift mode
# ==========================================================================

# Clock periods and the bounds derived from them
source [file join [file dirname [info script]] periods.sdc]

# --------------------------------------------------------------------------
# clk_core, driven by the tester at 100 MHz
# --------------------------------------------------------------------------
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]

# Shift mode holds the reset bypass high. scan_en is left free and has the
# scan ports' budget below, so that setup and hold from it to the SE pin of
# every scan flop and clock gate are checked at the shift period.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The staging macros have a typical view only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# --------------------------------------------------------------------------
# Ports: drivers and loads
# --------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# --------------------------------------------------------------------------
# Ports: 3.0 ns of the period outside on every port
# --------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Dispatcher: staging bus and task start
set_input_delay {*}$outside -max 3000 [get_ports {stage_* task_*}]
set_input_delay {*}$outside -min 0    [get_ports {stage_* task_*}]

# Probe crossbar
set_input_delay  {*}$outside -max 3000 [get_ports {probe_credit probe_rsp_*}]
set_input_delay  {*}$outside -min 0    [get_ports {probe_credit probe_rsp_*}]
set_output_delay {*}$outside -max 3000 [get_ports probe_req_*]
set_output_delay {*}$outside -min 0    [get_ports probe_req_*]

# Count reducer
set_output_delay {*}$outside -max 3000 [get_ports count_*]
set_output_delay {*}$outside -min 0    [get_ports count_*]

# Core reset, taken from the pin under test_mode
set_input_delay {*}$outside -max 3000 [get_ports rst_core_n]
set_input_delay {*}$outside -min 0    [get_ports rst_core_n]

# Scan
set_input_delay  {*}$outside -max 3000 [get_ports {scan_in* scan_en test_mode}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]
