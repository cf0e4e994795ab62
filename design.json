{
  "top": "boaster_atc",
  "files": [
    "rtl/atc_pkg.sv",
    "rtl/atc_sync.sv",
    "rtl/atc_reset_sync.sv",
    "rtl/atc_clock_gate.sv",
    "rtl/atc_sram_256x64.sv",
    "rtl/atc_sram_256x128.sv",
    "rtl/atc_stream_slice.sv",
    "rtl/atc_apb_slave.sv",
    "rtl/atc_registers.sv",
    "rtl/atc_engine_port.sv",
    "rtl/atc_arbiter.sv",
    "rtl/atc_lookup.sv",
    "rtl/atc_park.sv",
    "rtl/atc_tracker.sv",
    "rtl/atc_invalidate.sv",
    "rtl/boaster_atc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "boaster_atc_tb",
    "files": [
      "model/fakeram_256x64.sv",
      "model/fakeram_256x128.sv",
      "model/ICGx1_ASAP7_75t_R.sv",
      "model/atc_ref_pkg.sv",
      "model/atc_ref_engine.sv",
      "model/atc_ref_endpoint.sv",
      "model/atc_ref_model.sv",
      "tb/atc_tb_apb_master.sv",
      "tb/boaster_atc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=miss_merge",
      "+test=upgrade",
      "+test=completion",
      "+test=full",
      "+test=fill_burst",
      "+test=invalidate",
      "+test=backpressure",
      "+test=registers",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=random +seed=1 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/atc_ref_model.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/boaster_atc_func.sdc"]},
  "goal": {"figure": "bench_hit_lookups_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
