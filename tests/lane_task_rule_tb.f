rtl/models/ICGx1_ASAP7_75t_R.sv
rtl/models/fakeram7_64x256.sv
rtl/common/sie_clock_gate.sv
rtl/common/sie_mem_64x256.sv
rtl/lane/sie_lane_window.sv
rtl/lane/sie_lane_compare.sv
rtl/lane/sie_lane_merge.sv
rtl/lane/sie_lane_staging.sv
rtl/lane/sie_lane_probe.sv
rtl/lane/sie_lane_control.sv
rtl/lane/sie_lane.sv
tb/sie_lane_monitor_pkg.sv
tb/sie_lane_task_checker.sv
tests/lane_task_rule_tb.sv
