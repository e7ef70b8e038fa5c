POWER_DIR ?= $(BUILD)/power
POWER_CONFIG ?= $(SIGNOFF_CONFIG)
FINAL_DEF ?= $(LAYOUT_DIR)/6_final.def
SUPPLY_V ?= 1.2
POWER_RUN ?= current
PAD_LIB_DIR ?= $(PLATFORM_DIR)/lib

# DROP AND CURRENT DENSITY REPORTS
# Both read the drop analysis of the last whole sign-off run, and the
# current-density report the DEF that run was made on. POWER_CONFIG must give
# the supply sources of that run. Each report is then run once
# more on a copy of its input cut in the middle of a line, and must fail.
# The drop limit at the workload's power: 2% at 1.25 times the fast bin's.
IR_LIMIT_PCT ?= 1.42
IR_REPORT = python3 tests/ir_report.py --report $(SIGNOFF_OUT)/report.json --config $(POWER_CONFIG) \
  --def $(FINAL_DEF) --supply $(SUPPLY_V) --run $(POWER_RUN) --limit-pct $(IR_LIMIT_PCT)
EM_REPORT = python3 tests/check_em.py $(addprefix --lef ,$(LAYOUT_LEFS)) --def $(FINAL_DEF) \
  --config $(POWER_CONFIG) --supply $(SUPPLY_V) --scale $(EM_SCALE) --worst 10

power-reports: tests/ir_report.py tests/check_em.py
	@mkdir -p $(POWER_DIR)/cut
	$(IR_REPORT) --ir $(SIGNOFF_OUT)/ir --pictures $(POWER_DIR) > $(POWER_DIR)/ir_drop.txt; \
	  status=$$?; tail -n 4 $(POWER_DIR)/ir_drop.txt; exit $$status
	$(EM_REPORT) --ir $(SIGNOFF_OUT)/ir --items $(POWER_DIR)/em_items.tsv > $(POWER_DIR)/em.txt; \
	  status=$$?; tail -n 3 $(POWER_DIR)/em.txt; exit $$status
	cp $(SIGNOFF_OUT)/ir/VDD.log $(SIGNOFF_OUT)/ir/VSS.log $(SIGNOFF_OUT)/ir/VSS.voltage.csv $(POWER_DIR)/cut/
	head -n 2000 $(SIGNOFF_OUT)/ir/VDD.voltage.csv > $(POWER_DIR)/cut/VDD.voltage.csv
	printf 'u_core.u_rls._1000_,VDD,Metal1,1001.2' >> $(POWER_DIR)/cut/VDD.voltage.csv
	head -n 2000 $(SIGNOFF_OUT)/ir/VDD.current.csv > $(POWER_DIR)/cut/VDD.current.csv
	printf 'Metal1,329.2600,366.6600,Metal1,331.7' >> $(POWER_DIR)/cut/VDD.current.csv
	@if $(IR_REPORT) --ir $(POWER_DIR)/cut > $(POWER_DIR)/cut/ir_drop.txt; then \
	  echo "ir_report passed a cut voltage file"; exit 1; \
	elif grep "FAIL VDD.voltage.csv:2001: unparsed line" $(POWER_DIR)/cut/ir_drop.txt; then \
	  echo "ir_report rejects a cut voltage file, as it must"; \
	else \
	  tail -n 3 $(POWER_DIR)/cut/ir_drop.txt; echo "ir_report failed otherwise on a cut voltage file"; exit 1; \
	fi
	@if $(EM_REPORT) --ir $(POWER_DIR)/cut --nets VDD > $(POWER_DIR)/cut/em.txt; then \
	  echo "check_em passed a cut current file"; exit 1; \
	elif grep "FAIL VDD: .*VDD.current.csv:2001: unparsed line" $(POWER_DIR)/cut/em.txt; then \
	  echo "check_em rejects a cut current file, as it must"; \
	else \
	  tail -n 3 $(POWER_DIR)/cut/em.txt; echo "check_em failed otherwise on a cut current file"; exit 1; \
	fi

# OUTPUT PADS AT THE BOARD LOAD
# The second run reads a copy of the slow Liberty whose rise_transition
# tables are renamed, and must fail.
PAD_CORNERS = slow=$(PAD_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib typical=$(PAD_LIB_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  fast=$(PAD_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib
PAD_TRANSITION = python3 tests/pad_transition.py --load-pf 10 --input-ns 0.17 \
  --cell "sg13g2_IOPadOut16mA=dec_clk dec_data[1:0] dec_valid" --cell "sg13g2_IOPadOut4mA=spi_miso irq"

pad-transitions: tests/pad_transition.py
	@mkdir -p $(POWER_DIR)/cut
	$(PAD_TRANSITION) $(addprefix --lib ,$(PAD_CORNERS)) | tee $(POWER_DIR)/pad_transitions.txt; exit $${PIPESTATUS[0]}
	sed 's/rise_transition/rise_slope/g' $(PAD_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib > $(POWER_DIR)/cut/io_slow.lib
	@if $(PAD_TRANSITION) --lib slow=$(POWER_DIR)/cut/io_slow.lib > $(POWER_DIR)/cut/pad_transitions.txt; then \
	  echo "pad_transition passed a Liberty without rise_transition tables"; exit 1; \
	elif grep "FAIL .*has no rise_transition table" $(POWER_DIR)/cut/pad_transitions.txt; then \
	  echo "pad_transition rejects a Liberty without rise_transition tables, as it must"; \
	else \
	  tail -n 3 $(POWER_DIR)/cut/pad_transitions.txt; echo "pad_transition failed otherwise"; exit 1; \
	fi

# POWER BY CLASS
# Pads, SRAMs, flops, clock network and logic, and the fast bin's power, from
# the per-instance power of the last whole sign-off run. The second run
# reads a copy cut in the middle of a line, and must fail.
POWER_SPLIT = python3 tests/power_split.py

power-split: tests/power_split.py
	@mkdir -p $(POWER_DIR)/cut
	$(POWER_SPLIT) --units $(SIGNOFF_OUT)/power/instances.tsv > $(POWER_DIR)/power_split.txt; \
	  status=$$?; head -n 8 $(POWER_DIR)/power_split.txt; exit $$status
	head -n 2000 $(SIGNOFF_OUT)/power/instances.tsv > $(POWER_DIR)/cut/instances.tsv
	printf 'u_core.u_rls._1000_\tsg13g2_nand2_1\t1.0e-7' >> $(POWER_DIR)/cut/instances.tsv
	@if $(POWER_SPLIT) $(POWER_DIR)/cut/instances.tsv > $(POWER_DIR)/cut/power_split.txt; then \
	  echo "power_split passed a cut instance table"; exit 1; \
	elif grep "FAIL .*instances.tsv:2001: unparsed line" $(POWER_DIR)/cut/power_split.txt; then \
	  echo "power_split rejects a cut instance table, as it must"; \
	else \
	  tail -n 3 $(POWER_DIR)/cut/power_split.txt; echo "power_split failed otherwise on a cut instance table"; exit 1; \
	fi

.PHONY: power-reports pad-transitions power-split
