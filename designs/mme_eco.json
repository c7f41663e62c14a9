{
  "top": "mme",
  "files": [
    "build/eco_rtl/rtl/mme_pkg.sv",
    "build/eco_rtl/rtl/mme_sync.sv",
    "build/eco_rtl/rtl/mme_reset_sync.sv",
    "build/eco_rtl/rtl/mme_clock_gate.sv",
    "build/eco_rtl/rtl/mme_sram.sv",
    "build/eco_rtl/rtl/mme_bank_queue.sv",
    "build/eco_rtl/rtl/mme_bank_rmw.sv",
    "build/eco_rtl/rtl/mme_bank_retbuf.sv",
    "build/eco_rtl/rtl/mme_bank.sv",
    "build/eco_rtl/rtl/mme_req_port.sv",
    "build/eco_rtl/rtl/mme_desc_table.sv",
    "build/eco_rtl/rtl/mme_issue.sv",
    "build/eco_rtl/rtl/mme_return.sv",
    "build/eco_rtl/rtl/mme_cfg_node.sv",
    "build/eco_rtl/rtl/mme_cfg_cdc.sv",
    "build/eco_rtl/rtl/mme.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "cfg_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mme_tb",
    "files": ["tb/mme_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=ordered",
      "+test=errors",
      "+test=runs",
      "+test=conflict",
      "+test=ring",
      "+test=core_reset",
      "+test=rewrite",
      "+test=latency",
      "+test=workload",
      "+test=random",
      "+test=random +seed=2",
      "+test=bank_limits"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": ["mme_bank", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/mme_eco.sdc"]},
  "goal": {"figure": "bench_requests_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
