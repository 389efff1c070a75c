rtl/common/sie_sync2.sv
rtl/common/sie_reset_sync.sv
rtl/common/sie_clock_gate.sv
rtl/common/sie_mem_64x256.sv
rtl/common/sie_mem_256x64.sv
rtl/common/sie_mem_regfile_64x64.sv
rtl/lane/sie_lane_staging.sv
rtl/lane/sie_lane_window.sv
rtl/lane/sie_lane_merge.sv
rtl/lane/sie_lane_compare.sv
rtl/lane/sie_lane_probe.sv
rtl/lane/sie_lane_control.sv
rtl/lane/sie_lane.sv
rtl/top/sie_fifo_clear.sv
rtl/top/sie_stream_fifo.sv
rtl/top/sie_fetch_input.sv
rtl/top/sie_metal_id.sv
rtl/top/sie_config.sv
rtl/top/sie_packet_decoder.sv
rtl/top/sie_stage_register.sv
rtl/top/sie_dispatcher.sv
rtl/top/sie_hub_cache.sv
rtl/top/sie_probe_crossbar.sv
rtl/top/sie_probe_path.sv
rtl/top/sie_count_reducer.sv
rtl/top/sie_result_slice.sv
rtl/top/sie_top.sv
rtl/models/AO22x1_ASAP7_75t_R.sv
rtl/models/ICGx1_ASAP7_75t_R.sv
rtl/models/INVx1_ASAP7_75t_R.sv
rtl/models/TIEHIx1_ASAP7_75t_R.sv
rtl/models/TIELOx1_ASAP7_75t_R.sv
rtl/models/fakeram7_64x256.sv
rtl/models/fakeram_256x64.sv
rtl/models/fakeregfile_64x64.sv
model/sie_engine_model_pkg.sv
tb/sie_lane_monitor_pkg.sv
tb/sie_lane_probe_monitor.sv
tb/sie_lane_task_checker.sv
tb/sie_lane_monitor_binds.sv
tb/sie_top_tb.sv
