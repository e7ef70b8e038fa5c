+incdir+rtl
rtl/fusilier_pkg.sv
rtl/fusilier_sync.sv
rtl/fusilier_reset_sync.sv
rtl/fusilier_clock_gate.sv
rtl/fusilier_clock_mux.sv
rtl/fusilier_clock_divider.sv
rtl/fusilier_sram_256x48.sv
rtl/fusilier_sram_256x64.sv
rtl/fusilier_sram_256x32.sv
rtl/fusilier_clock_reset.sv
rtl/fusilier_capture.sv
rtl/fusilier_capture_control.sv
rtl/fusilier_frontend.sv
rtl/fusilier_ffe.sv
rtl/fusilier_combiner.sv
rtl/fusilier_rls_multiplier.sv
rtl/fusilier_rls_normalize.sv
rtl/fusilier_rls_seed.sv
rtl/fusilier_rls_operands.sv
rtl/fusilier_rls_p_update.sv
rtl/fusilier_rls.sv
rtl/fusilier_dfe.sv
rtl/fusilier_snapshot.sv
rtl/fusilier_bist.sv
rtl/fusilier_burst.sv
rtl/fusilier_profile.sv
rtl/fusilier_spi.sv
rtl/fusilier_regs.sv
rtl/fusilier_decision_out.sv
rtl/fusilier_core.sv
rtl/fusilier128_chip.sv
