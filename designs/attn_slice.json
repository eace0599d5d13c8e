{
  "top": "attn_slice",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/*.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "attn_slice_tb",
    "files": [
      "tb/yorkton_ref_pkg.sv",
      "tb/slice/attn_slice_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=bank",
      "+test=lengths",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stalls",
      "+test=inject",
      "+test=inject +seed=2",
      "+test=reset",
      "+test=handover",
      "+test=tolerance",
      "+test=bank +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/attention.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/attn_slice/config.tcl",
    "sdc": [
      "constraints/attn_slice.func.sdc"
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
