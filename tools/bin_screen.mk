# BIN SCREEN
# The at-speed screen of the 150 MBd bin: BIST, the traffic of fixed with
# reads of every listed register and of each SRAM, then bursts, common_noise
# and workload, at core_clk 6.666 ns and adc_clk 8.888 ns. It runs on a final
# netlist (bin-screen) or on the RTL (bin-screen-rtl) of either variant. A
# run passes on the simulator's exit code and the bench's last line. The
# second run reads a copy of the register expectations with one wrong word
# (W1), and must fail on that register alone.
BIN_SCREEN_VARIANT := $(LEVEL)
BIN_SCREEN_DIR ?= $(BUILD)/bin_screen
BIN_SCREEN_BENCH := tb/fusilier_tb_pkg.sv tb/fusilier_spi_master.sv tb/fusilier_adc_source.sv \
  tb/fusilier_bin_screen_tb.sv
BIN_SCREEN_REGS := tests/cases/bin_screen_$(BIN_SCREEN_VARIANT)_regs.hex
BIN_SCREEN_WORDS := tests/cases/bin_screen_$(BIN_SCREEN_VARIANT)_words.hex
BIN_SCREEN_NETLIST ?= $(FINAL_NETLIST)
BIN_SCREEN_CASES := $(if $(filter 7,$(NODE_ID_BITS)),n128_)

BIN_SCREEN_CASE_FILES := $(foreach case,fixed bursts common_noise workload,\
  $(foreach kind,train regs stream decisions expect banks,tests/cases/$(BIN_SCREEN_CASES)$(case)_$(kind).hex))
BIN_SCREEN_SIM = $(SIM) sim --top bin_screen_tb --seed 1 --threads $(SIM_THREADS) -DFUNCTIONAL \
  -DBIN_SCREEN_CHIP=$(TOP) -GNODE_ID_BITS=$(NODE_ID_BITS) \
  $(KIT_MODELS) $(BIN_SCREEN_BENCH)

# $(1) design files, $(2) run name
define bin_screen_run
	@mkdir -p $(BIN_SCREEN_DIR)/$(2)
	@log=$(BIN_SCREEN_DIR)/$(2)/screen.log; start=$$SECONDS; \
	$(BIN_SCREEN_SIM) $(1) > $$log 2>&1; status=$$?; \
	last=$$(grep '^BIN SCREEN ' $$log | tail -n 1); \
	if [ $$status -eq 0 ] && [[ "$$last" == "BIN SCREEN PASS"* ]]; then \
	  echo "pass  $(2) in $$((SECONDS - start)) s: $${last#BIN SCREEN PASS: } ($$log)"; \
	else \
	  grep -m 8 'CHECK FAIL' $$log; tail -n 3 $$log; \
	  echo "FAIL  $(2) in $$((SECONDS - start)) s, exit $$status: $${last:-no verdict} ($$log)"; exit 1; \
	fi
	@mkdir -p $(BIN_SCREEN_DIR)/$(2)/planted
	perl -pe 's/^(11[0-9A-F]{6})([0-9A-F]{6})$$/sprintf("%s%06X", $$1, hex($$2) ^ 1)/e' $(BIN_SCREEN_REGS) \
	  > $(BIN_SCREEN_DIR)/$(2)/planted/regs.hex
	test "$$(diff $(BIN_SCREEN_REGS) $(BIN_SCREEN_DIR)/$(2)/planted/regs.hex | grep -c '^>')" -eq 1
	@log=$(BIN_SCREEN_DIR)/$(2)/planted/screen.log; start=$$SECONDS; \
	$(BIN_SCREEN_SIM) $(1) +expect_regs=$(BIN_SCREEN_DIR)/$(2)/planted/regs.hex > $$log 2>&1; status=$$?; \
	last=$$(grep '^BIN SCREEN ' $$log | tail -n 1); \
	grep -m 4 'CHECK FAIL' $$log; \
	if [ $$status -ne 0 ] && [[ "$$last" == "BIN SCREEN FAIL: 1 of "* ]] \
	   && [ "$$(grep -c '^CHECK FAIL \[registers\] .*: W1 (0x11) reads ' $$log)" -eq 1 ]; then \
	  echo "caught  $(2) with a wrong W1 word in $$((SECONDS - start)) s: $${last#BIN SCREEN FAIL: }"; \
	else \
	  echo "FAIL  $(2): the wrong W1 word was not caught alone, exit $$status: $${last:-no verdict} ($$log)"; exit 1; \
	fi
endef

bin-screen: $(BIN_SCREEN_NETLIST) $(BIN_SCREEN_BENCH) $(BIN_SCREEN_REGS) $(BIN_SCREEN_WORDS) $(BIN_SCREEN_CASE_FILES)
	$(call bin_screen_run,-nospecify $(BIN_SCREEN_NETLIST),$(BIN_SCREEN_VARIANT)_final)

bin-screen-rtl: $(FILE_LIST) $(BIN_SCREEN_BENCH) $(BIN_SCREEN_REGS) $(BIN_SCREEN_WORDS) $(BIN_SCREEN_CASE_FILES)
	$(call bin_screen_run,-f $(FILE_LIST),$(BIN_SCREEN_VARIANT)_rtl)

# The expectations are written again into the build folder and compared
# with the committed ones.
bin-screen-files: tests/gen_bin_screen.py
	@mkdir -p $(BIN_SCREEN_DIR)/files
	python3 tests/gen_bin_screen.py --variant $(BIN_SCREEN_VARIANT) --out $(BIN_SCREEN_DIR)/files
	@for file in $(BIN_SCREEN_REGS) $(BIN_SCREEN_WORDS); do \
	  cmp $(BIN_SCREEN_DIR)/files/$$(basename $$file) $$file || { echo "differs from the generator: $$file" >&2; exit 1; }; \
	done

.PHONY: bin-screen bin-screen-rtl bin-screen-files
