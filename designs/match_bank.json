{
  "top": "match_bank",
  "files": [
    "rtl/match_bank.v",
    "rtl/match_bank_hit_queue.v",
    "rtl/match_bank_records.v",
    "rtl/match_bank_retire.v",
    "rtl/match_bank_slots.v",
    "rtl/record_ram.v",
    "rtl/visibility_ram.v",
    "rtl/reset_retime.v",
    "rtl/clock_gate.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "palisade_tb",
    "files": [
      "rtl/revision_base.vh",
      "rtl/config_regs.v",
      "rtl/grouper.v",
      "rtl/grouper_decode.v",
      "rtl/grouper_issue.v",
      "rtl/grouper_link.v",
      "rtl/grouper_match.v",
      "rtl/grouper_quad_merge.v",
      "rtl/grouper_query_queue.v",
      "rtl/grouper_targets.v",
      "rtl/grouper_token_fifo.v",
      "rtl/hit_ports.v",
      "rtl/palisade.v",
      "rtl/reset_sync.v",
      "rtl/retire_seq.v",
      "rtl/scan_clock_mux.v",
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
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/spec.rst",
  "model": "model/palisade_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/match_bank/config.mk",
    "sdc": [
      "flow/sdc/match_bank_func.sdc",
      "flow/sdc/match_bank_shift.sdc"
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
