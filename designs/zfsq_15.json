{
  "top": "zfsq",
  "files": [
    "build/release15/mend/src/rtl/zfsq_pkg.sv",
    "build/release15/mend/src/rtl/zfsq_sram_256x64.sv",
    "build/release15/mend/src/rtl/zfsq_sram_2p_128x64.sv",
    "build/release15/mend/src/rtl/zfsq_sram_64x256.sv",
    "build/release15/mend/src/rtl/zfsq_clock_gate.sv",
    "build/release15/mend/src/rtl/zfsq_sync.sv",
    "build/release15/mend/src/rtl/zfsq_reset_sync.sv",
    "build/release15/mend/src/rtl/zfsq_classifier.sv",
    "build/release15/mend/src/rtl/zfsq_merge.sv",
    "build/release15/mend/src/rtl/zfsq_regs.sv",
    "build/release15/mend/src/rtl/zfsq_park_bank.sv",
    "build/release15/mend/src/rtl/zfsq_park.sv",
    "build/release15/mend/src/rtl/zfsq_spill.sv",
    "build/release15/mend/src/rtl/zfsq_refill.sv",
    "build/release15/mend/src/rtl/zfsq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zfsq_tb",
    "files": [
      "build/release15/mend/src/tb/zfsq_tb.sv"
    ],
    "inc": [
      "build/release15/mend/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=live_rr",
      "+test=drain_collide",
      "+test=spill_order",
      "+test=landing_drop",
      "+test=park_groups",
      "+test=seq_gap",
      "+test=axi_errors",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_random +verilator+rand+reset+2 +seed=3",
      "+test=fault_storm +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/release15/mend/src/tb/zfsq_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
