{
  "top": "mme_bank",
  "files": [
    "rtl/mme_pkg.sv",
    "rtl/mme_clock_gate.sv",
    "rtl/mme_sram.sv",
    "rtl/mme_bank_queue.sv",
    "rtl/mme_bank_rmw.sv",
    "rtl/mme_bank_retbuf.sv",
    "rtl/mme_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "mme_tb",
    "files": [
      "rtl/mme_sync.sv",
      "rtl/mme_reset_sync.sv",
      "rtl/mme_req_port.sv",
      "rtl/mme_desc_table.sv",
      "rtl/mme_issue.sv",
      "rtl/mme_return.sv",
      "rtl/mme_cfg_node.sv",
      "rtl/mme_cfg_cdc.sv",
      "rtl/mme.sv",
      "tb/mme_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_bank0",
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
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/mme_bank.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
