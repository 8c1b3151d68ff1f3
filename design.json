{
  "top": "nelson_qm",
  "files": [
    "rtl/qm_sync.sv",
    "rtl/qm_reset_mux.sv",
    "rtl/qm_reset_sync.sv",
    "rtl/qm_clock_gate.sv",
    "rtl/qm_clock_mux.sv",
    "rtl/qm_clock_inv.sv",
    "rtl/qm_reset_ctrl.sv",
    "rtl/qm_desc_fifo.sv",
    "rtl/qm_arr_rx.sv",
    "rtl/qm_dep_tx.sv",
    "rtl/qm_spi_slave.sv",
    "rtl/qm_regs.sv",
    "rtl/qm_sram_1024x16.sv",
    "rtl/qm_sram_1024x32.sv",
    "rtl/qm_sram_1024x64.sv",
    "rtl/qm_bist.sv",
    "rtl/qm_divider.sv",
    "rtl/qm_rate_unit.sv",
    "rtl/qm_rm_rewrite.sv",
    "rtl/qm_scheduler.sv",
    "rtl/qm_queue_engine.sv",
    "rtl/qm_core.sv",
    "rtl/nelson_qm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.43,
      "target_ns": 9.43
    },
    {
      "port": "arr_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "nelson_qm_tb",
    "files": [
      "tb/qm_model.sv",
      "tb/nelson_qm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=paced",
      "+test=bist",
      "+test=reset_pin",
      "+test=reset_soft",
      "+test=startup",
      "+test=drops",
      "+test=same_slot",
      "+test=rm_rewrite",
      "+test=holdoff",
      "+test=fifo_full",
      "+test=regmap"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/qm_model.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mcells_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Three-chip set gets to core of ATM switch"
    ]
  }
}
