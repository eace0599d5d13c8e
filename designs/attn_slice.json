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
    "top": "yorkton_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/yorkton_ref_pkg.sv",
      "tb/yorkton_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "instance": "dut.u_slice_0",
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
