{
  "top": "hor",
  "files": [
    "rtl/hor_clock_gate.sv",
    "rtl/hor_sync.sv",
    "rtl/hor_reset_sync.sv",
    "rtl/hor_ram_128x64.sv",
    "rtl/hor_ram_64x256.sv",
    "rtl/hor_ram_32x46.sv",
    "rtl/hor_lane.sv",
    "rtl/hor_boundary.sv",
    "rtl/hor_index.sv",
    "rtl/hor_stitch.sv",
    "rtl/hor_merge.sv",
    "build/metal/src/rtl/hor_ctrl_ahb.sv",
    "build/metal/src/rtl/hor_ctrl_core.sv",
    "rtl/hor_ctrl.sv",
    "rtl/hor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hor_tb",
    "files": [
      "build/metal/src/tb/hor_tb_pkg.sv",
      "build/metal/src/tb/hor_tb_ahb.sv",
      "build/metal/src/tb/hor_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=slots",
      "+test=resets",
      "+test=registers",
      "+test=ordering",
      "+test=uneven",
      "+test=bound +side=at",
      "+test=bound +side=outside",
      "+test=starve"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hor_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hor_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_rate",
    "claimed": 0.99
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}