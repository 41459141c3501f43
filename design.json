{
  "top": "toe",
  "files": [
    "rtl/toe_pkg.sv",
    "rtl/toe_sync.sv",
    "rtl/toe_reset_sync.sv",
    "rtl/toe_clock_gate.sv",
    "rtl/toe_sram_table.sv",
    "rtl/toe_sram_header.sv",
    "rtl/toe_sram_2p.sv",
    "rtl/toe_axi_if.sv",
    "rtl/toe_regs.sv",
    "rtl/toe_apb.sv",
    "rtl/toe_order.sv",
    "rtl/toe_piece_buffer.sv",
    "rtl/toe_request_write.sv",
    "rtl/toe_request_read.sv",
    "rtl/toe_request.sv",
    "rtl/toe_sched.sv",
    "rtl/toe_response.sv",
    "rtl/toe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "toe_tb",
    "files": [
      "tb/toe_tb_pkg.sv",
      "tb/toe_tb_axi.sv",
      "tb/toe_tb_apb.sv",
      "tb/toe_tb_phy.sv",
      "tb/toe_tb_scoreboard.sv",
      "tb/toe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=flow",
      "+test=writes",
      "+test=tags",
      "+test=errors",
      "+test=priority",
      "+test=core_reset",
      "+test=apb",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=model_cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/toe_model/__init__.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/clocks_func.sdc"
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
