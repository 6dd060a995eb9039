{
  "top": "npu_tile",
  "files": [
    "rtl/npu_pkg.sv",
    "rtl/npu_skid.sv",
    "rtl/npu_sram_256x128.sv",
    "rtl/npu_clock_gate.sv",
    "rtl/npu_mac_lane.sv",
    "rtl/npu_requant.sv",
    "rtl/npu_rowbuf.sv",
    "rtl/npu_conv_param.sv",
    "rtl/npu_conv.sv",
    "rtl/npu_handoff.sv",
    "rtl/npu_skip_fifo.sv",
    "rtl/npu_skip_bank.sv",
    "rtl/npu_skip_add.sv",
    "rtl/npu_tile_cfg.sv",
    "rtl/npu_tile_seq.sv",
    "rtl/npu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9259,
      "target_ns": 0.9259
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "npu_tile_tb",
    "files": [
      "tb/npu_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=identity",
      "+test=config",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=resets",
      "+test=wrong_offset",
      "+test=busy_cfg"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/npu_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
