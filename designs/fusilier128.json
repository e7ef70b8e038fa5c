{
  "top": "fusilier128_chip",
  "files": [
    "rtl/fusilier_pkg.sv",
    "rtl/fusilier_sync.sv",
    "rtl/fusilier_reset_sync.sv",
    "rtl/fusilier_clock_gate.sv",
    "rtl/fusilier_clock_mux.sv",
    "rtl/fusilier_clock_divider.sv",
    "rtl/fusilier_sram_256x48.sv",
    "rtl/fusilier_sram_256x64.sv",
    "rtl/fusilier_sram_256x32.sv",
    "rtl/fusilier_clock_reset.sv",
    "rtl/fusilier_capture.sv",
    "rtl/fusilier_capture_control.sv",
    "rtl/fusilier_frontend.sv",
    "rtl/fusilier_ffe.sv",
    "rtl/fusilier_combiner.sv",
    "rtl/fusilier_rls_multiplier.sv",
    "rtl/fusilier_rls_normalize.sv",
    "rtl/fusilier_rls_seed.sv",
    "rtl/fusilier_rls_operands.sv",
    "rtl/fusilier_rls_p_update.sv",
    "rtl/fusilier_rls.sv",
    "rtl/fusilier_dfe.sv",
    "rtl/fusilier_snapshot.sv",
    "rtl/fusilier_bist.sv",
    "rtl/fusilier_burst.sv",
    "rtl/fusilier_profile.sv",
    "rtl/fusilier_spi.sv",
    "rtl/fusilier_regs.sv",
    "rtl/fusilier_decision_out.sv",
    "rtl/fusilier_core.sv",
    "rtl/fusilier128_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "adc_clk",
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
    "top": "fusilier128_tb",
    "files": [
      "tb/fusilier_tb_pkg.sv",
      "tb/fusilier_spi_master.sv",
      "tb/fusilier_adc_source.sv",
      "tb/fusilier_dec_monitor.sv",
      "tb/fusilier_cdc_checks.sv",
      "tb/fusilier128_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=skip_sweep +then=bursts",
      "+test=common_noise +then=one_pulse",
      "+test=fixed",
      "+test=spi",
      "+test=resets",
      "+test=resets +verilator+rand+reset+2",
      "+test=ppm +ppm=100 +seed=1",
      "+test=ppm +ppm=-100 +seed=2",
      "+test=bist",
      "+test=collisions",
      "+test=test_mode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fusilier_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func/fusilier.sdc"
    ]
  },
  "goal": {
    "figure": "decisions_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
