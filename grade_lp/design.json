{
  "top": "liq",
  "files": [
    "build/grade_lp/src/rtl/liq_pkg.sv",
    "build/grade_lp/src/rtl/liq_clock_gate.sv",
    "build/grade_lp/src/rtl/liq_ram_1r1w.sv",
    "build/grade_lp/src/rtl/liq_predictor.sv",
    "build/grade_lp/src/rtl/liq_payload.sv",
    "build/grade_lp/src/rtl/liq_regs.sv",
    "build/grade_lp/src/rtl/liq_dispatch.sv",
    "build/grade_lp/src/rtl/liq_entry_bank.sv",
    "build/grade_lp/src/rtl/liq_pick_span.sv",
    "build/grade_lp/src/rtl/liq_pick_row.sv",
    "build/grade_lp/src/rtl/liq_picker.sv",
    "build/grade_lp/src/rtl/liq_issue.sv",
    "build/grade_lp/src/rtl/liq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
      "build/grade_lp/src/model/liq_ref.sv",
      "build/grade_lp/src/tb/liq_tb.sv"
    ],
    "inc": [
      "build/grade_lp/src/tb"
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
  "model": "build/grade_lp/src/model/liq_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "grade_lp/settings.tcl",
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
