{
  "top": "tabor_bfu",
  "files": [
    "rtl/tabor_sync.sv",
    "rtl/tabor_reset_sync.sv",
    "rtl/tabor_clock_gate.sv",
    "rtl/tabor_clock_mux.sv",
    "rtl/tabor_clocks.sv",
    "rtl/tabor_sram.sv",
    "rtl/tabor_credit.sv",
    "rtl/tabor_regs.sv",
    "rtl/tabor_ingress.sv",
    "rtl/tabor_admit.sv",
    "rtl/tabor_bank.sv",
    "rtl/tabor_return.sv",
    "rtl/tabor_host.sv",
    "rtl/tabor_bfu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_pcie",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pcie_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tabor_bfu_tb",
    "files": [
      "tb/tabor_bfu_tb_pkg.sv",
      "tb/tabor_bfu_scoreboard.sv",
      "tb/tabor_bfu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=cutoff",
      "+test=rotation",
      "+test=disable",
      "+test=resets",
      "+test=badframes",
      "+test=registers",
      "+test=review",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tabor_bfu_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tabor_bfu_func.sdc",
      "constraints/tabor_bfu_shift.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
