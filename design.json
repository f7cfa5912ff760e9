{
  "top": "kenilworth_mor",
  "files": [
    "rtl/mor_sync.sv",
    "rtl/mor_clock_gate.sv",
    "rtl/mor_observe.sv",
    "rtl/mor_sram_256x128.sv",
    "rtl/mor_sram_256x64.sv",
    "rtl/mor_clock_reset.sv",
    "rtl/mor_apb.sv",
    "rtl/mor_config.sv",
    "rtl/mor_history_writer.sv",
    "rtl/mor_event_queue.sv",
    "rtl/mor_dispatch.sv",
    "rtl/mor_crossbar.sv",
    "rtl/mor_lane.sv",
    "rtl/mor_results.sv",
    "rtl/kenilworth_mor.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "kenilworth_mor_tb",
    "files": ["tb/kenilworth_mor_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=stream",
      "+test=basic",
      "+test=window",
      "+test=stale",
      "+test=flows",
      "+test=burst",
      "+test=backpressure",
      "+test=apb",
      "+test=reset +pclk_ns=4",
      "+test=testmode +test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mor_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_match_interval_cycles", "claimed": 16.0},
  "lineage": {"kind": "own", "documents": ["Novel Test Point Insertion Mechanism Using Timing Aware Analysis to Target the Challenges in High Complex SOC Designs"]}
}
