{
  "top": "fbc",
  "files": [
    "build/eco/src/rtl/fbc_pkg.sv",
    "build/eco/src/rtl/fbc.sv",
    "build/eco/src/rtl/fbc_cfg_sync.sv",
    "build/eco/src/rtl/fbc_clock_gate.sv",
    "build/eco/src/rtl/fbc_color.sv",
    "build/eco/src/rtl/fbc_feedthrough.sv",
    "build/eco/src/rtl/fbc_group.sv",
    "build/eco/src/rtl/fbc_input.sv",
    "build/eco/src/rtl/fbc_lane.sv",
    "build/eco/src/rtl/fbc_lane_control.sv",
    "build/eco/src/rtl/fbc_frame_marks.sv",
    "build/eco/src/rtl/fbc_linebuf.sv",
    "build/eco/src/rtl/fbc_merge.sv",
    "build/eco/src/rtl/fbc_packer.sv",
    "build/eco/src/rtl/fbc_ratebuf.sv",
    "build/eco/src/rtl/fbc_ratectl.sv",
    "build/eco/src/rtl/fbc_recon.sv",
    "build/eco/src/rtl/fbc_reset_sync.sv",
    "build/eco/src/rtl/fbc_ring.sv",
    "build/eco/src/rtl/fbc_sram_256x128.sv",
    "build/eco/src/rtl/fbc_sram_256x64.sv",
    "build/eco/src/rtl/fbc_sync2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fbc_tb",
    "files": [
      "build/eco/src/tb/models/fakeram_256x128.sv",
      "build/eco/src/tb/models/fakeram_256x64.sv",
      "build/eco/src/tb/fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=core_reset +seed=1",
      "+test=core_reset +seed=2",
      "+test=ring_reset",
      "+test=config",
      "+test=registers",
      "+test=limits",
      "+test=content",
      "+test=lanes",
      "+test=review"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/fbc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fbc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
