# IRQ_LOW BENCH
# The bench drives the chip at its ports alone, so the same file runs on the
# RTL and on each netlist. A run passes on the simulator's exit code and the
# bench's last line, which on a failure names the failed checks with their
# counts.
IRQ_BENCH_DIR := $(BUILD)/irq_bench
IRQ_BENCH_TOP := irq_low_tb
IRQ_BENCH_FILES := tb/fusilier_tb_pkg.sv tb/fusilier_spi_master.sv tb/fusilier_adc_source.sv tb/fusilier_irq_low_tb.sv
IRQ_BENCH_SIM = $(SIM) sim --top $(IRQ_BENCH_TOP) --seed 1 --threads $(SIM_THREADS) -DFUNCTIONAL $(LEVEL_DEFINES)

define irq_bench_run
	@mkdir -p $(IRQ_BENCH_DIR)
	@log=$(IRQ_BENCH_DIR)/$(2).log; \
	$(IRQ_BENCH_SIM) $(1) $(KIT_MODELS) $(IRQ_BENCH_FILES) > $$log 2>&1; status=$$?; \
	last=$$(tail -n 1 $$log); \
	if [ $$status -eq 0 ] && [[ "$$last" == "IRQ_LOW BENCH PASS"* ]]; then \
	  echo "pass  irq-bench-$(2) in $${SECONDS} s: $${last#IRQ_LOW BENCH PASS: } ($$log)"; \
	else \
	  echo "FAIL  irq-bench-$(2) in $${SECONDS} s, exit $$status: $$last ($$log)"; exit 1; \
	fi
endef

irq-bench-rtl: $(FILE_LIST) $(RTL_FILES) $(IRQ_BENCH_FILES)
	$(call irq_bench_run,-f $(FILE_LIST),rtl)

irq-bench-synth: $(SYNTH_NETLIST) $(IRQ_BENCH_FILES)
	$(call irq_bench_run,-nospecify $(SYNTH_NETLIST),synth)

irq-bench-final: $(FINAL_NETLIST) $(IRQ_BENCH_FILES)
	$(call irq_bench_run,-nospecify $(FINAL_NETLIST),final)

.PHONY: irq-bench-rtl irq-bench-synth irq-bench-final
