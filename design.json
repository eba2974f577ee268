{
  "top": "bandicoot_aln",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bandicoot_aln_tb",
    "files": [
      "tb/bandicoot_aln_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hotbin",
      "+test=conflicts",
      "+test=framing",
      "+test=overflow",
      "+test=saturate",
      "+test=degenerate",
      "+test=regs",
      "+test=reset_main",
      "+test=reset_apb",
      "+test=reset_cross",
      "+test=stall"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aln_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_field",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
