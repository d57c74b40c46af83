{
  "top": "pungwe_seq",
  "files": [
    "rtl/seq_clock_gate.sv",
    "rtl/seq_sram_2p.sv",
    "rtl/seq_ingress.sv",
    "rtl/seq_iq.sv",
    "rtl/seq_cracker.sv",
    "rtl/seq_order.sv",
    "rtl/seq_scoreboard.sv",
    "rtl/seq_issue.sv",
    "rtl/seq_egress.sv",
    "rtl/seq_completion.sv",
    "rtl/seq_report.sv",
    "rtl/pungwe_seq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pungwe_seq_tb",
    "files": [
      "model/pungwe_seq_model.sv",
      "tb/pungwe_seq_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=1.000",
      "+test=latency +period_ns=1.000",
      "+test=hazards +period_ns=1.000",
      "+test=memory +period_ns=1.000",
      "+test=barriers +period_ns=1.000",
      "+test=tables +period_ns=1.000",
      "+test=backpressure +period_ns=1.000",
      "+test=config +period_ns=1.000",
      "+test=reset +period_ns=1.000",
      "+test=random +seed=1 +period_ns=1.000",
      "+test=random +seed=2 +period_ns=1.000",
      "+test=random +seed=3 +period_ns=1.000"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pungwe_seq_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pungwe_seq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_outer_products_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
