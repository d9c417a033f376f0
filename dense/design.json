{
  "top": "liq",
  "files": [
    "build/dense/src/rtl/liq_pkg.sv",
    "build/dense/src/rtl/liq_clock_gate.sv",
    "build/dense/src/rtl/liq_ram_1r1w.sv",
    "build/dense/src/rtl/liq_predictor.sv",
    "build/dense/src/rtl/liq_payload.sv",
    "build/dense/src/rtl/liq_regs.sv",
    "build/dense/src/rtl/liq_dispatch.sv",
    "build/dense/src/rtl/liq_entry_bank.sv",
    "build/dense/src/rtl/liq_pick_span.sv",
    "build/dense/src/rtl/liq_pick_row.sv",
    "build/dense/src/rtl/liq_picker.sv",
    "build/dense/src/rtl/liq_issue.sv",
    "build/dense/src/rtl/liq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "axi_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "liq_tb",
    "files": [
      "build/dense/src/model/liq_ref.sv",
      "build/dense/src/tb/liq_tb.sv"
    ],
    "inc": [
      "build/dense/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=replay,way_replay",
      "+test=window",
      "+test=flush",
      "+test=bank_rewrite,way_one_bank",
      "+test=store_wait",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=regs",
      "+test=training,way_unknown",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/dense/src/model/liq_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "dense/settings.tcl",
    "sdc": [
      "constraints/liq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gloads_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Practice is the best classroom: lessons of Loongson processor design, story 8"
    ]
  }
}
