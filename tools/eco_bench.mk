# IRQ_LOW BENCH
# The release 1.3 bench drives the chip at its ports alone, so the same file
# runs on the patched RTL and on each netlist. A run passes on the
# simulator's exit code and the bench's last line, which on a failure names
# the failed checks with their counts.
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_BENCH_TOP := irq_low_tb
ECO_BENCH_FILES := tb/fusilier_tb_pkg.sv tb/fusilier_spi_master.sv tb/fusilier_adc_source.sv eco/irq_low_tb.sv
ECO_FINAL_NETLIST ?= $(ECO_LAYOUT)/6_final.v
ECO_BENCH_SIM = $(SIM) sim --top $(ECO_BENCH_TOP) --seed 1 --threads $(SIM_THREADS) -DFUNCTIONAL

define eco_bench_run
	@mkdir -p $(ECO_BENCH_DIR)
	@log=$(ECO_BENCH_DIR)/$(2).log; \
	$(ECO_BENCH_SIM) $(1) $(KIT_MODELS) $(ECO_BENCH_FILES) > $$log 2>&1; status=$$?; \
	last=$$(tail -n 1 $$log); \
	if [ $$status -eq 0 ] && [[ "$$last" == "IRQ_LOW BENCH PASS"* ]]; then \
	  echo "pass  eco-bench-$(2) in $${SECONDS} s: $${last#IRQ_LOW BENCH PASS: } ($$log)"; \
	else \
	  echo "FAIL  eco-bench-$(2) in $${SECONDS} s, exit $$status: $$last ($$log)"; exit 1; \
	fi
endef

eco-bench-rtl: $(ECO_FILE_LIST) $(ECO_BENCH_FILES)
	$(call eco_bench_run,-f $(ECO_FILE_LIST),rtl)

eco-bench-synth: $(ECO_SYNTH_NETLIST) $(ECO_BENCH_FILES)
	$(call eco_bench_run,-nospecify $(ECO_SYNTH_NETLIST),synth)

# A netlist that the flow builds, such as build/layout/6_final.v, is brought
# up to date first unless make gets -o with its path.
eco-bench-final: $(ECO_FINAL_NETLIST) $(ECO_BENCH_FILES)
	$(call eco_bench_run,-nospecify $(ECO_FINAL_NETLIST),final)

# A failing run counts as expected only if it reached the bench's last line
# without the watchdog and the log holds a message of every check named.
# $(1) is the log, $(2) the checks.
define eco_expected_failure
[ $$status -ne 0 ] && [[ "$$(tail -n 1 $(1))" == "IRQ_LOW BENCH FAIL"* ]] && ! grep -q ' watchdog: ' $(1) \
  && for name in $(2); do grep -q " $$name: " $(1) || exit 1; done
endef

# Release 1.2 has no IRQ_LOW, so the bench must fail on its RTL, in the
# read-back and in the pin's level.
ECO_BASE_CHECKS := ctrl_readback irq_polarity

eco-bench-base: $(FILE_LIST) $(RTL_FILES) $(ECO_BENCH_FILES)
	@mkdir -p $(ECO_BENCH_DIR)
	@log=$(ECO_BENCH_DIR)/base.log; \
	$(ECO_BENCH_SIM) -f $(FILE_LIST) $(KIT_MODELS) $(ECO_BENCH_FILES) > $$log 2>&1; status=$$?; \
	if ( $(call eco_expected_failure,$$log,$(ECO_BASE_CHECKS)) ); then \
	  echo "pass  eco-bench-base in $${SECONDS} s: release 1.2 fails as it must, $$(tail -n 1 $$log | sed 's/^IRQ_LOW BENCH FAIL: //') ($$log)"; \
	else \
	  echo "FAIL  eco-bench-base in $${SECONDS} s: expected failures of $(ECO_BASE_CHECKS) alone, exit $$status: $$(tail -n 1 $$log) ($$log)"; exit 1; \
	fi

# PLANTED ECO FAULTS
# Each patch eco/faults/<fault>.patch changes eco/irq_low.patch in a copy of
# rtl/ and eco/. The copy's patched RTL must then fail the bench with the
# check named for the fault, after an unchanged copy has passed. A patch
# that is not listed fails the target.
ECO_FAULT_DIR := $(ECO_BENCH_DIR)/faults
ECO_FAULTS := irq_low_polarity_ignored:irq_polarity irq_low_not_read_back:ctrl_readback irq_low_reset_one:ctrl_reset
ECO_FAULT_PATCHES := $(wildcard eco/faults/*.patch)

eco-faults: $(FILE_LIST) $(RTL_FILES) $(ECO_PATCH) $(ECO_BENCH_FILES) $(ECO_FAULT_PATCHES)
	@rm -rf $(ECO_FAULT_DIR); mkdir -p $(ECO_FAULT_DIR)
	@for file in $(ECO_FAULT_PATCHES); do \
	  case " $(ECO_FAULTS) " in *" $$(basename $$file .patch):"*) ;; *) echo "FAIL  $$file is not in ECO_FAULTS"; exit 1;; esac; \
	done
	@caught=0; missed=0; \
	for entry in unchanged $(ECO_FAULTS); do \
	  fault=$${entry%%:*}; check=$${entry#*:}; \
	  copy=$(ECO_FAULT_DIR)/$$fault; log=$$copy/bench.log; mkdir -p $$copy/src; \
	  cp -r rtl eco $$copy/; \
	  if [ $$fault != unchanged ]; then \
	    patch -s -p1 -d $$copy < eco/faults/$$fault.patch || { echo "FAIL  $$fault: patch does not apply"; exit 1; }; \
	  fi; \
	  cp -r $$copy/rtl $$copy/src/; \
	  patch -s -p1 -d $$copy/src < $$copy/eco/irq_low.patch || { echo "FAIL  $$fault: the ECO patch no longer applies"; exit 1; }; \
	  grep -v '^ *\(#\|//\|$$\)' $(FILE_LIST) | sed "s#^#$$copy/src/#" > $$copy/files.f; \
	  $(ECO_BENCH_SIM) -f $$copy/files.f $(KIT_MODELS) $(ECO_BENCH_FILES) > $$log 2>&1; status=$$?; \
	  if [ $$fault = unchanged ]; then \
	    if [ $$status -ne 0 ] || [[ "$$(tail -n 1 $$log)" != "IRQ_LOW BENCH PASS"* ]]; then \
	      echo "FAIL  the bench does not pass on an unchanged copy ($$log)"; exit 1; \
	    fi; \
	    echo "pass    unchanged copy: $$(tail -n 1 $$log | sed 's/^IRQ_LOW BENCH PASS: //')"; continue; \
	  fi; \
	  if ( $(call eco_expected_failure,$$log,$$check) ); then \
	    caught=$$((caught + 1)); \
	    echo "caught  $$fault: $$check, $$(tail -n 1 $$log | sed 's/^IRQ_LOW BENCH FAIL: //')"; \
	  else \
	    missed=$$((missed + 1)); \
	    echo "FAIL  $$fault: no $$check failure, exit $$status: $$(tail -n 1 $$log) ($$log)"; \
	  fi; \
	done; \
	echo "$$caught caught, $$missed missed in $${SECONDS} s"; \
	test $$missed -eq 0 -a $$caught -gt 0

.PHONY: eco-bench-rtl eco-bench-synth eco-bench-final eco-bench-base eco-faults
