{
  "top": "psi_chip",
  "files": [
    "rtl/psi_async_fifo.v",
    "rtl/psi_cfg.v",
    "rtl/psi_chip.v",
    "rtl/psi_clock_buf.v",
    "rtl/psi_clock_gate.v",
    "rtl/psi_clock_mux.v",
    "rtl/psi_core.v",
    "rtl/psi_filter.v",
    "rtl/psi_frame.v",
    "rtl/psi_mbist.v",
    "rtl/psi_mbist_collar.v",
    "rtl/psi_peak.v",
    "rtl/psi_phase.v",
    "rtl/psi_quality.v",
    "rtl/psi_reset_sync.v",
    "rtl/psi_rx.v",
    "rtl/psi_sram_512x32.v",
    "rtl/psi_sram_512x64.v",
    "rtl/psi_sync.v",
    "rtl/psi_test_mux.v",
    "rtl/psi_tilt.v",
    "rtl/psi_tx.v",
    "rtl/psi_unwrap.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "pix_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "psi_chip_tb",
    "files": [
      "tb/psi_tb_sram.sv",
      "tb/psi_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gating",
      "+test=stress",
      "+test=resets",
      "+test=config +threshold_peaks",
      "+test=frames",
      "+test=dense",
      "+test=errors",
      "+test=backpressure",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=u_hl2 +sram_fault_second=421 +sram_coupling=100",
      "+test=slow"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/psi_model.py",
  "macros": [
    "psi_core",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/psi_chip/config.mk",
    "sdc": [
      "flow/psi_chip/constraints/psi_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
