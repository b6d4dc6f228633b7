{
  "top": "bethel_doa",
  "files": [
    "rtl/bethel_pkg.sv",
    "rtl/bethel_beam_mac.sv",
    "rtl/bethel_beam_multiplier.sv",
    "rtl/bethel_beam_round.sv",
    "rtl/bethel_clock_gate.sv",
    "rtl/bethel_core_control.sv",
    "rtl/bethel_fit.sv",
    "rtl/bethel_fit_adder.sv",
    "rtl/bethel_fit_csa_tree.sv",
    "rtl/bethel_fit_divider.sv",
    "rtl/bethel_fit_mac.sv",
    "rtl/bethel_fit_rsqrt.sv",
    "rtl/bethel_fit_scorer.sv",
    "rtl/bethel_passthru.sv",
    "rtl/bethel_qr_band.sv",
    "rtl/bethel_qr_factor.sv",
    "rtl/bethel_qr_update.sv",
    "rtl/bethel_report.sv",
    "rtl/bethel_reset_sync.sv",
    "rtl/bethel_ring.sv",
    "rtl/bethel_rotator.sv",
    "rtl/bethel_snapshot_buffer.sv",
    "rtl/bethel_sram_256x32.sv",
    "rtl/bethel_sram_256x48.sv",
    "rtl/bethel_sram_256x64.sv",
    "rtl/bethel_sram_64x64.sv",
    "rtl/bethel_status_sender.sv",
    "rtl/bethel_sync.sv",
    "rtl/bethel_table_receiver.sv",
    "rtl/bethel_doa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_core",
      "period_ns": 6.944,
      "target_ns": 6.944
    },
    {
      "port": "ck_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bethel_doa_tb",
    "files": [
      "tb/bethel_doa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=errors",
      "+test=config",
      "+test=tracking",
      "+test=slow_stream",
      "+test=norm_edge",
      "+test=floor_edge"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/top.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snapshot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Realizing Sample Matrix Inversion (SMI) in Digital BeamForming (DBF) System, section III",
      "Superior Implementation of Accelerated QR Decomposition for Ultrasound Imaging"
    ]
  }
}
