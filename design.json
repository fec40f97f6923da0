{
  "top": "choshi_grc",
  "files": [
    "rtl/choshi_grc.sv",
    "rtl/grc_ahb_slave.sv",
    "rtl/grc_bank.sv",
    "rtl/grc_clock_gate.sv",
    "rtl/grc_completion.sv",
    "rtl/grc_csr.sv",
    "rtl/grc_drain.sv",
    "rtl/grc_intake.sv",
    "rtl/grc_line_pipe.sv",
    "rtl/grc_list_store.sv",
    "rtl/grc_regfile_128x64.sv",
    "rtl/grc_reset_sync.sv",
    "rtl/grc_resolver.sv",
    "rtl/grc_staging.sv",
    "rtl/grc_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "choshi_grc_tb",
    "files": [
      "model/grc_model_pkg.sv",
      "tb/grc_traffic_pkg.sv",
      "tb/choshi_grc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflicts +seed=1",
      "+test=conflicts +seed=2",
      "+test=drain +seed=3",
      "+test=errors",
      "+test=core_reset",
      "+test=fabric_reset +seed=4",
      "+test=registers",
      "+test=cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/grc_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
