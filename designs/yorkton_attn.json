{
  "top": "yorkton_attn",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yorkton_tb",
    "files": [
      "tb/yorkton_ref_pkg.sv",
      "tb/yorkton_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=random +seed=1",
      "+test=stalls",
      "+test=inject",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=handover",
      "+test=replay"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/attention.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "attn_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/yorkton_attn/config.tcl",
    "sdc": [
      "constraints/yorkton_attn.func.sdc"
    ]
  },
  "goal": {
    "figure": "attention_cycles_w16",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
