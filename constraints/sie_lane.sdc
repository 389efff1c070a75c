# ==========================================================================
# sie_lane.sdc: lane constraints for synthesis and layout
# ==========================================================================

# scan_en is left free, so that one layout meets both modes and shift paths
# get hold repair. Sign-off's functional mode holds it at 0 by case
# analysis, and its shift mode times it at 10 ns.

# Clock periods and the bounds derived from them
source [file join [file dirname [info script]] periods.sdc]

# --------------------------------------------------------------------------
# clk_core
# --------------------------------------------------------------------------
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]

# test_mode is static in every mode. Left free at this period, it would put
# a 600 ps port budget in front of the reset bypass and the whole reset tree,
# a path that only the 10 ns shift mode has.
set_case_analysis 0 [get_ports test_mode]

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
# Ports: budgets against the mean clock arrival
# --------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# The budgets are the top's measured outside times at 0.909 ns, flat at SS
# (latest) and FF (earliest) against the lane's mean clock arrival, over
# four builds of the top and with some margin. The specification lists the
# figures. The reset keeps a minimum of 0, because in shift mode the tester
# drives it straight into the pin register.

# Dispatcher: staging bus and task start
set_input_delay {*}$outside -max 570 [get_ports {stage_* task_*}]
set_input_delay {*}$outside -min 10  [get_ports {stage_* task_*}]

# Probe crossbar
set_input_delay  {*}$outside -max 660 [get_ports {probe_credit probe_rsp_*}]
set_input_delay  {*}$outside -min 10  [get_ports {probe_credit probe_rsp_*}]
set_output_delay {*}$outside -max 660 [get_ports probe_req_*]
set_output_delay {*}$outside -min 0   [get_ports probe_req_*]

# Count reducer
set_output_delay {*}$outside -max 600 [get_ports count_*]
set_output_delay {*}$outside -min 0   [get_ports count_*]

# Synchronized core reset
set_input_delay {*}$outside -max 660 [get_ports rst_core_n]
set_input_delay {*}$outside -min 0   [get_ports rst_core_n]

# Scan
set_input_delay  {*}$outside -max 600 [get_ports {scan_in* scan_en test_mode}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]

# scan_en and scan_in carry data only in shift mode, and scan_en is held at
# 0 in the functional mode, so the layout times only their hold at this
# period, as the top does. The cut is safe because sign-off's shift mode
# times setup and hold from both ports to every load at 10 ns with 3.0 ns
# outside. The timing views are written without this line.
set_false_path -setup -from [get_ports {scan_en scan_in*}]
