{
  "top": "gemm_engine",
  "files": [
    "rtl/gemm_engine.v",
    "rtl/top/*.v",
    "rtl/tile/*.v",
    "rtl/lib/*.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "gemm_engine_tb",
    "files": [
      "tb/gemm_engine_tb.sv",
      "tb/models/ICGx2_ASAP7_75t_L.v"
    ],
    "inc": [],
    "data": [
      "tests/cases/*"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=short_passes",
      "+test=pass_lengths",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=upproj",
      "+test=vector_bus",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=model_cases",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gemm_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128",
    "gemm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gemm_engine.cfg.tcl",
    "sdc": [
      "constraints/gemm_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rows_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of a 32-bit low-power high-speed multiplier (Microprocessors, 2016)",
      "Study of 8-bit Booth asynchronous multiplier based on two-phase handshake protocol with bounded bundle data (Acta Electronica Sinica, 2018)"
    ]
  }
}
