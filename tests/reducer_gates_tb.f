rtl/models/ICGx1_ASAP7_75t_R.sv
rtl/common/sie_clock_gate.sv
rtl/top/sie_count_reducer.sv
tests/reducer_gates_tb.sv
