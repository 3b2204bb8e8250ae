{
  "top": "xdp_encoder",
  "files": [
    "build/rev3/src/rtl/xdp_sync.sv",
    "build/rev3/src/rtl/xdp_reset_sync.sv",
    "build/rev3/src/rtl/xdp_clock_gate.sv",
    "build/rev3/src/rtl/xdp_sram_256x256.sv",
    "build/rev3/src/rtl/xdp_sram_64x256.sv",
    "build/rev3/src/rtl/xdp_sram_32x46.sv",
    "build/rev3/src/rtl/xdp_reg_cdc.sv",
    "build/rev3/src/rtl/xdp_regs.sv",
    "build/rev3/src/rtl/xdp_pt_out.sv",
    "build/rev3/src/rtl/xdp_ingress.sv",
    "build/rev3/src/rtl/xdp_dispatch.sv",
    "build/rev3/src/rtl/xdp_lane.sv",
    "build/rev3/src/rtl/xdp_pending.sv",
    "build/rev3/src/rtl/xdp_parity_store.sv",
    "build/rev3/src/rtl/xdp_close.sv",
    "build/rev3/src/rtl/xdp_readout.sv",
    "build/rev3/src/rtl/xdp_spill.sv",
    "build/rev3/src/rtl/xdp_encoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "fw_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fw_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "xdp_tb",
    "files": [
      "build/rev3/src/tb/xdp_model_pkg.sv",
      "build/rev3/src/tb/xdp_tb.sv"
    ],
    "inc": [
      "build/rev3/src/tests/cases"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=evict_bg",
      "+test=refill_bg",
      "+test=backpressure",
      "+test=spill_errors",
      "+test=errors",
      "+test=mask_roundtrip",
      "+test=reset_core",
      "+test=queues",
      "+test=displace",
      "+test=displace_rate"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/rev3/src/tb/xdp_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Verification of High-performance LDPC Encoder IP Core"
    ]
  }
}
