{
  "top": "crsic",
  "files": [
    "rtl/crsic.v",
    "rtl/crsic_canceller.v",
    "rtl/crsic_clock_gate.v",
    "rtl/crsic_correlator.v",
    "rtl/crsic_egress.v",
    "rtl/crsic_filter.v",
    "rtl/crsic_ingress.v",
    "rtl/crsic_loading.v",
    "rtl/crsic_memory_control.v",
    "rtl/crsic_pilot_gen.v",
    "rtl/crsic_pivot_chain.v",
    "rtl/crsic_recip.v",
    "rtl/crsic_reset.v",
    "rtl/crsic_rhs_delay.v",
    "rtl/crsic_solver.v",
    "rtl/crsic_sram_256x128.v",
    "rtl/crsic_sram_256x64.v",
    "rtl/crsic_subst_lane.v",
    "rtl/crsic_window.v",
    "rtl/crsic_write_buffer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.904,
      "target_ns": 0.904
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "crsic_tb",
    "files": [
      "tb/crsic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=workload +ready=random +seed=2",
      "+case=pace3",
      "+case=pace4 +ready=random +seed=1",
      "+case=irregular +ready=drop",
      "+case=resets",
      "+case=malformed",
      "+case=edge",
      "+case=gaps",
      "+case=history",
      "+case=statuses",
      "+case=shift"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/crsic_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/crsic.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
