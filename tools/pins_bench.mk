# PINS BENCH
# The bench drives the chip at its ports alone: a datapath reset during a
# payload, a converter-side reset during a burst, lengths written during a
# burst, and resets around a profile save. A run passes on the simulator's exit code and the bench's last
# line, which on a failure names the failed checks with their counts.
PINS_BENCH_DIR := $(BUILD)/pins_bench
PINS_BENCH_FILES := tb/fusilier_tb_pkg.sv tb/fusilier_spi_master.sv tb/fusilier_adc_source.sv tb/fusilier_pins_tb.sv
PINS_BENCH_SIM = $(SIM) sim --top pins_tb --seed 1 --threads $(SIM_THREADS) -DFUNCTIONAL $(LEVEL_DEFINES)

define pins_bench_run
	@mkdir -p $(PINS_BENCH_DIR)
	@log=$(PINS_BENCH_DIR)/$(2).log; \
	$(PINS_BENCH_SIM) $(1) $(KIT_MODELS) $(PINS_BENCH_FILES) > $$log 2>&1; status=$$?; \
	last=$$(tail -n 1 $$log); \
	if [ $$status -eq 0 ] && [[ "$$last" == "PINS BENCH PASS"* ]]; then \
	  echo "pass  pins-bench-$(2) in $${SECONDS} s: $${last#PINS BENCH PASS: } ($$log)"; \
	else \
	  echo "FAIL  pins-bench-$(2) in $${SECONDS} s, exit $$status: $$last ($$log)"; exit 1; \
	fi
endef

pins-bench-rtl: $(FILE_LIST) $(RTL_FILES) $(PINS_BENCH_FILES)
	$(call pins_bench_run,-f $(FILE_LIST),rtl)

pins-bench-final: $(FINAL_NETLIST) $(PINS_BENCH_FILES)
	$(call pins_bench_run,-nospecify $(FINAL_NETLIST),final)

.PHONY: pins-bench-rtl pins-bench-final
