{
  "top": "gemm_tile",
  "files": [
    "rtl/tile/*.v",
    "rtl/lib/clock_gate.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": null,
  "bench": {
    "top": "gemm_engine_tb",
    "files": [
      "rtl/gemm_engine.v",
      "rtl/top/*.v",
      "rtl/lib/regfile_64x64.v",
      "rtl/lib/ram_256x128.v",
      "rtl/lib/sync_bit.v",
      "rtl/lib/reset_sync.v",
      "rtl/lib/reset_sync_ports.v",
      "tb/models/ICGx2_ASAP7_75t_L.v",
      "tb/gemm_engine_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases/*"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_r0c0",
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gemm_tile.cfg.tcl",
    "sdc": [
      "constraints/gemm_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rows_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of a 32-bit low-power high-speed multiplier (Microprocessors, 2016)"
    ]
  }
}
