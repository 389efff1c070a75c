{
  "top": "sie_top",
  "files": [
    "rtl/common/sie_sync2.sv",
    "rtl/common/sie_reset_sync.sv",
    "rtl/common/sie_clock_gate.sv",
    "rtl/common/sie_mem_64x256.sv",
    "rtl/common/sie_mem_256x64.sv",
    "rtl/common/sie_mem_regfile_64x64.sv",
    "rtl/lane/sie_lane_staging.sv",
    "rtl/lane/sie_lane_window.sv",
    "rtl/lane/sie_lane_merge.sv",
    "rtl/lane/sie_lane_compare.sv",
    "rtl/lane/sie_lane_probe.sv",
    "rtl/lane/sie_lane_control.sv",
    "rtl/lane/sie_lane.sv",
    "rtl/top/sie_fifo_clear.sv",
    "rtl/top/sie_stream_fifo.sv",
    "rtl/top/sie_fetch_input.sv",
    "rtl/top/sie_metal_id.sv",
    "rtl/top/sie_config.sv",
    "rtl/top/sie_packet_decoder.sv",
    "rtl/top/sie_stage_register.sv",
    "rtl/top/sie_dispatcher.sv",
    "rtl/top/sie_hub_cache.sv",
    "rtl/top/sie_probe_crossbar.sv",
    "rtl/top/sie_probe_path.sv",
    "rtl/top/sie_count_reducer.sv",
    "rtl/top/sie_result_slice.sv",
    "rtl/top/sie_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_fab",
      "period_ns": 1.333,
      "target_ns": 1.333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sie_top_tb",
    "files": [
      "model/sie_engine_model_pkg.sv",
      "tb/sie_lane_monitor_pkg.sv",
      "tb/sie_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lists",
      "+test=config",
      "+test=framing",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=epochs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sie_engine_model_pkg.sv",
  "macros": [
    "sie_lane",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sie_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
