{
  "top": "tdu_slice",
  "files": [
    "rtl/tdu_pkg.sv",
    "rtl/tdu_clock_gate.sv",
    "rtl/tdu_regfile_128x64.sv",
    "rtl/tdu_regfile_64x64.sv",
    "rtl/tdu_slice_ingress.sv",
    "rtl/tdu_replica_map.sv",
    "rtl/tdu_cost_table.sv",
    "rtl/tdu_quota_table.sv",
    "rtl/tdu_rank.sv",
    "rtl/tdu_picker.sv",
    "rtl/tdu_occupancy.sv",
    "rtl/tdu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tdu_tb",
    "files": [
      "rtl/tdu_sync.sv",
      "rtl/tdu_reset_sync.sv",
      "rtl/tdu_intake.sv",
      "rtl/tdu_xbar_req.sv",
      "rtl/tdu_link_users.sv",
      "rtl/tdu_link_alloc.sv",
      "rtl/tdu_xbar_rsp.sv",
      "rtl/tdu_reorder.sv",
      "rtl/tdu_regport.sv",
      "rtl/tdu_csr.sv",
      "rtl/tdu.sv",
      "tb/macros/fakeregfile_128x64.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/tdu_model.sv",
      "tb/tdu_tb.sv"
    ],
    "inc": [],
    "instance": "dut.g_slice[0].u_slice",
    "plusargs": [
      "+test=workload",
      "+test=hot",
      "+test=contention",
      "+test=credits",
      "+test=loads",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/tdu_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/tdu_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hot_choices_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
