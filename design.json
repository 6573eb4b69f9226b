{
  "top": "frontage_ecr",
  "files": [
    "rtl/ecr_pkg.sv",
    "rtl/ecr_sync.sv",
    "rtl/ecr_reset_sync.sv",
    "rtl/ecr_clock_mux.sv",
    "rtl/ecr_clock_gate.sv",
    "rtl/ecr_sram.sv",
    "rtl/ecr_spi.sv",
    "rtl/ecr_regfile.sv",
    "rtl/ecr_sequencer.sv",
    "rtl/ecr_nco.sv",
    "rtl/ecr_tx.sv",
    "rtl/ecr_capture.sv",
    "rtl/ecr_resampler.sv",
    "rtl/ecr_corr_reference.sv",
    "rtl/ecr_corr_lane.sv",
    "rtl/ecr_corr_result.sv",
    "rtl/ecr_corr.sv",
    "rtl/ecr_magnitude.sv",
    "rtl/ecr_cfar.sv",
    "rtl/ecr_monitor.sv",
    "rtl/ecr_host.sv",
    "rtl/ecr_core.sv",
    "rtl/frontage_ecr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "frontage_ecr_tb",
    "files": [
      "tb/ecr_tb_ref_pkg.sv",
      "tb/ecr_tb_pin_checks.sv",
      "tb/frontage_ecr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=reflect",
      "+test=spi",
      "+test=resets",
      "+test=bins",
      "+test=status"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "ecr_corr"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/frontage_ecr_func.sdc"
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
