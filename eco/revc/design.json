{
  "top": "boaster_atc",
  "files": [
    "build/revc/source/rtl/atc_pkg.sv",
    "build/revc/source/rtl/atc_sync.sv",
    "build/revc/source/rtl/atc_reset_sync.sv",
    "build/revc/source/rtl/atc_clock_gate.sv",
    "build/revc/source/rtl/atc_sram_256x64.sv",
    "build/revc/source/rtl/atc_sram_256x128.sv",
    "build/revc/source/rtl/atc_stream_slice.sv",
    "build/revc/source/rtl/atc_apb_slave.sv",
    "build/revc/source/rtl/atc_registers.sv",
    "build/revc/source/rtl/atc_engine_port.sv",
    "build/revc/source/rtl/atc_arbiter.sv",
    "build/revc/source/rtl/atc_lookup.sv",
    "build/revc/source/rtl/atc_park.sv",
    "build/revc/source/rtl/atc_tracker.sv",
    "build/revc/source/rtl/atc_invalidate.sv",
    "build/revc/source/rtl/boaster_atc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "boaster_atc_tb",
    "files": [
      "build/revc/source/model/fakeram_256x64.sv",
      "build/revc/source/model/fakeram_256x128.sv",
      "build/revc/source/model/ICGx1_ASAP7_75t_R.sv",
      "build/revc/source/model/atc_ref_pkg.sv",
      "build/revc/source/model/atc_ref_engine.sv",
      "build/revc/source/model/atc_ref_endpoint.sv",
      "build/revc/source/model/atc_ref_model.sv",
      "build/revc/source/model/atc_ref_control.sv",
      "build/revc/source/tb/atc_tb_apb_master.sv",
      "build/revc/source/tb/boaster_atc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=miss_merge +then=reset_ports",
      "+test=upgrade +then=park48",
      "+test=completion +then=stale_entries",
      "+test=full +then=toggle48",
      "+test=fill_burst +then=walk_fills",
      "+test=invalidate +then=walk_traffic",
      "+test=backpressure +then48=backpressure",
      "+test=registers +then=check48",
      "+test=reset_clk +then48=reset_clk",
      "+test=reset_apb +then48=reset_apb",
      "+test=random +seed=1 +verilator+rand+reset+2 +then48=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/revc/source/model/atc_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/boaster_atc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_lookups_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}