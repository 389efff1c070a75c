{
  "top": "sie_lane",
  "files": [
    "rtl/common/sie_clock_gate.sv",
    "rtl/common/sie_mem_64x256.sv",
    "rtl/lane/sie_lane_window.sv",
    "rtl/lane/sie_lane_compare.sv",
    "rtl/lane/sie_lane_merge.sv",
    "rtl/lane/sie_lane_staging.sv",
    "rtl/lane/sie_lane_probe.sv",
    "rtl/lane/sie_lane_control.sv",
    "rtl/lane/sie_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sie_lane_tb",
    "files": [
      "model/sie_lane_model_pkg.sv",
      "tb/sie_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=merge",
      "+test=probe",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sie_lane_model_pkg.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sie_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_merge_excess_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
