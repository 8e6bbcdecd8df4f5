{
  "top": "palisade",
  "files": [
    "rtl/revision_base.vh",
    "rtl/*.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "palisade_tb",
    "files": [
      "model/palisade_model.sv",
      "tb/palisade_tb.sv"
    ],
    "inc": [
      "rtl",
      "model",
      "tb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset",
      "+test=backpressure",
      "+test=review",
      "+test=malformed",
      "+test=raster",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=saturate_reuse",
      "+test=crowd",
      "+test=hits"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/palisade_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "grouper",
    "match_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/palisade/config.mk",
    "sdc": [
      "flow/sdc/palisade_func.sdc",
      "flow/sdc/palisade_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quad_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Technology Mapping (slides)",
      "Exclusive-Symmetry Aware Non-exact Projective Boolean Matching with Internal Nodes Matching (thesis)"
    ]
  }
}
