rtl/models/ICGx1_ASAP7_75t_R.sv
rtl/models/fakeram_256x64.sv
rtl/common/sie_clock_gate.sv
rtl/common/sie_mem_256x64.sv
rtl/top/sie_hub_cache.sv
rtl/top/sie_probe_crossbar.sv
rtl/top/sie_probe_path.sv
model/sie_lane_model_pkg.sv
tests/probe_path_tb.sv
