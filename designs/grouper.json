{
  "top": "grouper",
  "files": [
    "rtl/revision_base.vh",
    "rtl/grouper.v",
    "rtl/grouper_decode.v",
    "rtl/grouper_issue.v",
    "rtl/grouper_link.v",
    "rtl/grouper_match.v",
    "rtl/grouper_quad_merge.v",
    "rtl/grouper_query_queue.v",
    "rtl/grouper_targets.v",
    "rtl/grouper_token_fifo.v",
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
      "rtl/config_regs.v",
      "rtl/hit_ports.v",
      "rtl/match_bank.v",
      "rtl/match_bank_hit_queue.v",
      "rtl/match_bank_records.v",
      "rtl/match_bank_retire.v",
      "rtl/match_bank_slots.v",
      "rtl/palisade.v",
      "rtl/record_ram.v",
      "rtl/reset_sync.v",
      "rtl/retire_seq.v",
      "rtl/scan_clock_mux.v",
      "rtl/visibility_ram.v",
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
      "+test=restart",
      "+test=reset",
      "+test=backpressure",
      "+test=review",
      "+test=malformed",
      "+test=raster",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=table",
      "+test=crowd",
      "+test=hits"
    ],
    "instance": "dut.u_grouper"
  },
  "spec": "doc/spec.rst",
  "model": "model/palisade_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/grouper/config.mk",
    "sdc": [
      "flow/sdc/grouper_func.sdc",
      "flow/sdc/grouper_shift.sdc"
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
