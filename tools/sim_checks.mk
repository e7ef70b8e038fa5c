# GATE-LEVEL CHECKS
FINAL_NETLIST ?= $(LAYOUT_DIR)/6_final.v
GATE_CHECK_DIR ?= $(BUILD)/gate_checks
GATE_SIM = $(SIM) sim --seed 1 -nospecify -DFUNCTIONAL --threads $(SIM_THREADS)
SPI_BENCH_FILES := tb/fusilier_tb_pkg.sv tb/fusilier_spi_master.sv
comma := ,

# Each check runs once on the netlist, where it must pass, and once on a bad
# input, where its own check must fail. A crash or a watchdog in the second
# run is no failure of the check, so its log must hold the expected finding.
define expect_pass
	@tail -n 4 $(1); grep -q '^BENCH PASS' $(1) || { echo "FAIL: $(1)" >&2; exit 1; }
endef

define expect_fail
	@tail -n 4 $(1); grep -q '^BENCH FAIL$$' $(1) && grep -q '$(2)' $(1) \
	  || { echo "the bad input was not caught: $(1)" >&2; exit 1; }
endef

# Four-state run from power-up without any reset of the cells: the control
# outputs must be known after a reset of the minimum length, and unknown
# without one.
xstate: $(FINAL_NETLIST) tests/xstate_tb.sv
	@mkdir -p $(GATE_CHECK_DIR)
	$(GATE_SIM) tests/xstate_tb.sv $(FINAL_NETLIST) $(KIT_MODELS) --top xstate_tb \
	  > $(GATE_CHECK_DIR)/xstate.log 2>&1
	$(call expect_pass,$(GATE_CHECK_DIR)/xstate.log)
	! $(GATE_SIM) tests/xstate_tb.sv $(FINAL_NETLIST) $(KIT_MODELS) --top xstate_tb +no_reset \
	  > $(GATE_CHECK_DIR)/xstate_no_reset.log 2>&1
	$(call expect_fail,$(GATE_CHECK_DIR)/xstate_no_reset.log,^unknown samples: dec_valid [1-9])

# Four-state memory test through SPI. The bad input is a copy of the netlist
# in which one profile bank has a read data bit stuck at 0.
STUCK_INSTANCE := u_core.u_ffe_bank1.u_macro

bist-gate: $(FINAL_NETLIST) tests/bist_gate_tb.sv tests/sram_64x64_stuck_bit.sv $(SPI_BENCH_FILES)
	@mkdir -p $(GATE_CHECK_DIR)
	$(GATE_SIM) $(SPI_BENCH_FILES) tests/bist_gate_tb.sv $(FINAL_NETLIST) $(KIT_MODELS) --top bist_gate_tb \
	  > $(GATE_CHECK_DIR)/bist_gate.log 2>&1
	$(call expect_pass,$(GATE_CHECK_DIR)/bist_gate.log)
	sed 's/^ *RM_IHPSG13_1P_64x64_c2_bm_bist \(\\$(subst .,\.,$(STUCK_INSTANCE)) \)/ sram_64x64_stuck_bit \1/' \
	  $(FINAL_NETLIST) > $(GATE_CHECK_DIR)/stuck_bit.v
	test "$$(grep -c '^ sram_64x64_stuck_bit ' $(GATE_CHECK_DIR)/stuck_bit.v)" -eq 1
	! $(GATE_SIM) $(SPI_BENCH_FILES) tests/bist_gate_tb.sv tests/sram_64x64_stuck_bit.sv $(GATE_CHECK_DIR)/stuck_bit.v \
	  $(KIT_MODELS) --top bist_gate_tb > $(GATE_CHECK_DIR)/bist_gate_stuck_bit.log 2>&1
	$(call expect_fail,$(GATE_CHECK_DIR)/bist_gate_stuck_bit.log,^CHECK FAIL .*: BIST: FAIL reads 10$(comma) expected 00)

.PHONY: xstate bist-gate
