{
  "top": "npu_trunk",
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
    "rtl/npu_tile.sv",
    "rtl/npu_sync.sv",
    "rtl/npu_reset_sync.sv",
    "rtl/npu_axi_slice.sv",
    "rtl/npu_axi_data_slice.sv",
    "rtl/npu_hop.sv",
    "rtl/npu_frame_seq.sv",
    "rtl/npu_parser.sv",
    "rtl/npu_status.sv",
    "rtl/npu_trunk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9259,
      "target_ns": 0.9259
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "npu_trunk_tb",
    "files": [
      "tb/npu_trunk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/trunk"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_bypass",
      "+test=config",
      "+test=stalls +seed=1",
      "+test=malformed",
      "+test=geometry",
      "+test=resets",
      "+test=reset_traffic",
      "+test=axi +seed=1",
      "+test=axi +seed=2",
      "+test=wrong_offset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/npu_model.py",
  "macros": [
    "fakeram_256x128",
    "npu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/trunk/config.mk",
    "sdc": [
      "constraints/trunk.sdc"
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
