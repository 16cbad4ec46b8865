{
  "top": "psi_core",
  "files": [
    "build/eco1/src/rtl/psi_async_fifo.v",
    "build/eco1/src/rtl/psi_cfg.v",
    "build/eco1/src/rtl/psi_clock_buf.v",
    "build/eco1/src/rtl/psi_clock_gate.v",
    "build/eco1/src/rtl/psi_clock_mux.v",
    "build/eco1/src/rtl/psi_core.v",
    "build/eco1/src/rtl/psi_filter.v",
    "build/eco1/src/rtl/psi_frame.v",
    "build/eco1/src/rtl/psi_mbist.v",
    "build/eco1/src/rtl/psi_mbist_collar.v",
    "build/eco1/src/rtl/psi_peak.v",
    "build/eco1/src/rtl/psi_phase.v",
    "build/eco1/src/rtl/psi_quality.v",
    "build/eco1/src/rtl/psi_reset_sync.v",
    "build/eco1/src/rtl/psi_rx.v",
    "build/eco1/src/rtl/psi_sram_512x32.v",
    "build/eco1/src/rtl/psi_sram_512x64.v",
    "build/eco1/src/rtl/psi_sync.v",
    "build/eco1/src/rtl/psi_test_mux.v",
    "build/eco1/src/rtl/psi_tilt.v",
    "build/eco1/src/rtl/psi_tx.v",
    "build/eco1/src/rtl/psi_unwrap.v"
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
      "build/eco1/src/rtl/psi_chip.v",
      "build/eco1/src/tb/psi_tb_sram.sv",
      "build/eco1/src/tb/psi_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_core",
    "plusargs": [
      "+test=workload",
      "+test=gating +case_dir=tests/cases/release_1_1/gating",
      "+test=stress",
      "+test=resets",
      "+test=config +case_dir=tests/cases/release_1_1/config +threshold_peaks",
      "+test=frames",
      "+test=dense +case_dir=tests/cases/release_1_1/dense",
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
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/psi_core/config.mk",
    "sdc": [
      "flow/psi_core/constraints/psi_core_flow.sdc"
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
