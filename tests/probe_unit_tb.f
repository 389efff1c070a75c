rtl/models/ICGx1_ASAP7_75t_R.sv
rtl/common/sie_clock_gate.sv
rtl/lane/sie_lane_probe.sv
tests/probe_unit_tb.sv
