{
  "top": "mme",
  "files": [
    "rtl/mme_pkg.sv",
    "rtl/mme_sync.sv",
    "rtl/mme_reset_sync.sv",
    "rtl/mme_clock_gate.sv",
    "rtl/mme_sram.sv",
    "rtl/mme_bank_queue.sv",
    "rtl/mme_bank_rmw.sv",
    "rtl/mme_bank_retbuf.sv",
    "rtl/mme_bank.sv",
    "rtl/mme_req_port.sv",
    "rtl/mme_desc_table.sv",
    "rtl/mme_issue.sv",
    "rtl/mme_return.sv",
    "rtl/mme_cfg_node.sv",
    "rtl/mme_cfg_cdc.sv",
    "rtl/mme.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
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
  "flow": {"config": null, "sdc": ["constraints/mme.sdc"]},
  "goal": {"figure": "bench_requests_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
