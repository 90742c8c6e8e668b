{
  "top": "dolerite_wrp",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_mux.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/mbist_collar.sv",
    "rtl/async_fifo.sv",
    "rtl/vin_capture.sv",
    "rtl/mesh_interp.sv",
    "rtl/splat.sv",
    "rtl/acc_bank.sv",
    "rtl/normalizer.sv",
    "rtl/vout_timing.sv",
    "rtl/spi_slave.sv",
    "rtl/reg_file.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/wrp_core.sv",
    "rtl/dolerite_wrp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "CORE_CLK",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "PCLK_IN",
      "period_ns": 30.3,
      "target_ns": 30.3
    },
    {
      "port": "SCK",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "RST_N",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dolerite_wrp_tb",
    "files": [
      "tb/sram_fault_pkg.sv",
      "tb/wrp_reference_pkg.sv",
      "tb/dolerite_wrp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=band_edges",
      "+test=compress",
      "+test=resets",
      "+test=fifo",
      "+test=bist",
      "+test=bist_fault",
      "+test=guards",
      "+test=abort",
      "+test=spi",
      "+test=first_frame +pclk_ns=40",
      "+test=scan_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/wrp_reference_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dolerite_wrp.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
