include = ["signoff/fusilier.limits.toml", "signoff/fusilier_common.toml"]
design = "design.json"
# The RTL proof's second attempt on this design takes about four minutes
# against its two-minute limit; with three times the time-outs it proves
# 182 more compare points in the multipliers.
patience = 3

[vars]
layout = "build/layout"

[files]
synth = "build/synth/fusilier_chip.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# PLANTED FAULTS
# The clock-domain crossing assertions. Those on the pins are in the bench;
# those inside the chip run in make bench-cdc, on the RTL.
[[fault]]
patch = "tests/faults/cdc_short_spi_lead.patch"
fails = "bench:run/test=fixed"

[[fault]]
patch = "tests/faults/cdc_short_chip_reset.patch"
fails = "bench:run/test=fixed"

[[fault]]
name = "cdc_binary_write_pointer"
patch = "tests/faults/cdc_binary_write_pointer.patch"
command = "make bench-cdc CDC_TESTS=fixed"
says = "write_gray_step"

[[fault]]
name = "cdc_early_read"
patch = "tests/faults/cdc_early_read.patch"
command = "make bench-cdc CDC_TESTS=fixed"
says = "buffer_read_after_sync"

[[fault]]
name = "cdc_rx_word_mid_frame"
patch = "tests/faults/cdc_rx_word_mid_frame.patch"
command = "make bench-cdc CDC_TESTS=fixed"
says = "rx_word_stable"

[[fault]]
name = "cdc_long_kick"
patch = "tests/faults/cdc_long_kick.patch"
command = "make bench-cdc CDC_TESTS=fixed"
says = "kick_length"

[[fault]]
name = "cdc_late_read"
patch = "tests/faults/cdc_late_read.patch"
command = "make bench-cdc CDC_TESTS=fixed"
says = "buffer_read_after_write"

[[fault]]
name = "cdc_high_fill_pause"
patch = "tests/faults/cdc_high_fill_pause.patch"
command = "make bench-cdc CDC_TESTS=fixed"
says = "buffer_overwrite"

[[fault]]
name = "cdc_response_drop_at_start"
patch = "tests/faults/cdc_response_drop_at_start.patch"
command = "make bench-cdc CDC_TESTS=resets"
says = "response_stable"

[[fault]]
name = "cdc_cvt_reset_strobe"
patch = "tests/faults/cdc_cvt_reset_strobe.patch"
command = "make bench-cdc CDC_TESTS=resets"
says = "cvt_reset_length"

[[fault]]
name = "cdc_short_spi_gap"
patch = "tests/faults/cdc_short_spi_gap.patch"
command = "make bench-cdc CDC_TESTS=fixed"
says = "cs_n_gap"

[[fault]]
name = "cdc_single_stage_release"
patch = "tests/faults/cdc_single_stage_release.patch"
command = "make bench-cdc CDC_TESTS=fixed"
says = "core_reset_release"

# The clock gates of the register file: a gate that misses one of its load
# conditions must fail the bench.
[[fault]]
patch = "tests/faults/gate_mem_data_read.patch"
fails = "bench"

# A reset in the save's second cycle must leave every profile-valid bit at 0.
# The testbench is locked, so the pins bench holds this test.
[[fault]]
name = "profile_save_word1_no_reset"
patch = "tests/faults/profile_save_word1_no_reset.patch"
command = "make pins-bench-rtl"
says = "save_reset_pvalid"

# The IRQ_LOW bench on the RTL: each fault must fail the check named.
[[fault]]
name = "irq_low_polarity_ignored"
patch = "tests/faults/irq_low_polarity_ignored.patch"
command = "make irq-bench-rtl"
says = "irq_polarity"

[[fault]]
name = "irq_low_not_read_back"
patch = "tests/faults/irq_low_not_read_back.patch"
command = "make irq-bench-rtl"
says = "ctrl_readback"

[[fault]]
name = "irq_low_reset_one"
patch = "tests/faults/irq_low_reset_one.patch"
command = "make irq-bench-rtl"
says = "ctrl_reset"
