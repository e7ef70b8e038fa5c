FINAL_DEF ?= $(LAYOUT_DIR)/6_final.def
CHECK_REPORTS ?= $(LAYOUT_DIR)/reports

# CURRENT DENSITY
# Reads the segment currents and pin voltages of the sign-off ir check, which
# must have run on FINAL_DEF. The second run holds a copy in which one Metal1
# rail segment carries 1 mA, and must fail.
SUPPLY_V ?= 1.2
# The workload runs at the 133.33 MBd bin's clocks. The fast bin draws at
# most 150 / 133.33 = 1.125 times its current, and the grid's margin asks
# for 1.25 times that.
EM_SCALE ?= 1.40625
EM_CHECK = python3 tests/check_em.py $(addprefix --lef ,$(LAYOUT_LEFS)) --def $(FINAL_DEF) \
  --config $(SIGNOFF_CONFIG) --supply $(SUPPLY_V) --scale $(EM_SCALE)

check-em: tests/check_em.py
	$(EM_CHECK) --ir $(SIGNOFF_OUT)/ir
	@rm -rf $(CHECK_REPORTS)/hot_rail && mkdir -p $(CHECK_REPORTS)/hot_rail
	cp $(SIGNOFF_OUT)/ir/*.csv $(CHECK_REPORTS)/hot_rail/
	sed -i '0,/^Metal1,[^,]*,[^,]*,Metal1,/{/^Metal1,/s/,[^,]*$$/,1.0e-3/}' $(CHECK_REPORTS)/hot_rail/VDD.current.csv
	@if $(EM_CHECK) --ir $(CHECK_REPORTS)/hot_rail > $(CHECK_REPORTS)/hot_rail.log; then \
	  echo "check-em passed a rail segment carrying 1 mA"; exit 1; \
	elif grep "FAIL VDD Metal1 wire" $(CHECK_REPORTS)/hot_rail.log; then \
	  echo "check-em rejects a rail segment carrying 1 mA, as it must"; \
	else \
	  tail -n 5 $(CHECK_REPORTS)/hot_rail.log; echo "check-em failed otherwise on the hot rail"; exit 1; \
	fi

# UTILIZATION
# The second run holds a copy of the DEF that keeps only the rows below
# y = 740.88 um, the lowest quarter of the core, and must fail the limit.
UTILIZATION_DEF ?= $(FINAL_DEF)
UTILIZATION_MAX_PCT ?= 70
CORE_BOX ?= 360 362.88 1879.68 1878.66
UTILIZATION_CHECK = python3 tests/check_utilization.py $(addprefix --lef ,$(LAYOUT_LEFS)) \
  --core $(CORE_BOX) --max-pct $(UTILIZATION_MAX_PCT)

check-utilization: tests/check_utilization.py
	$(UTILIZATION_CHECK) --def $(UTILIZATION_DEF)
	@mkdir -p $(CHECK_REPORTS)
	awk '!/^ROW / || $$5 < 740880' $(UTILIZATION_DEF) > $(CHECK_REPORTS)/quarter_rows.def
	@if $(UTILIZATION_CHECK) --def $(CHECK_REPORTS)/quarter_rows.def > $(CHECK_REPORTS)/quarter_rows.log; then \
	  echo "check-utilization passed a DEF with a quarter of its rows"; exit 1; \
	elif grep "FAIL utilization" $(CHECK_REPORTS)/quarter_rows.log; then \
	  echo "check-utilization rejects a DEF with a quarter of its rows, as it must"; \
	else \
	  tail -n 5 $(CHECK_REPORTS)/quarter_rows.log; echo "check-utilization failed otherwise on a quarter of the rows"; exit 1; \
	fi

# The share of the centre between the SRAM stacks that standard cells fill,
# as a report (tests/centre_utilization.py); not a step of make signoff.
centre-utilization: tests/centre_utilization.py tests/check_utilization.py
	python3 tests/centre_utilization.py $(addprefix --lef ,$(LAYOUT_LEFS)) --core $(CORE_BOX) --def $(UTILIZATION_DEF)

.PHONY: centre-utilization

# SUPPLY SOURCES
# The drop analysis feeds the grid at the points that the grid stage found
# on the supply pads. The second run holds a copy of the configuration part
# that lists the sources, with one VSS source moved along its pad, and must
# fail.
SOURCES_CHECK = python3 tests/check_sources.py --feeds $(LAYOUT_DIR)/reports/supply_pads.txt
SOURCES_CONFIG ?= signoff/fusilier_common.toml

check-sources: tests/check_sources.py $(LAYOUT_DIR)/2_5_pdn.odb
	$(SOURCES_CHECK) --config $(SIGNOFF_CONFIG)
	@mkdir -p $(CHECK_REPORTS)
	sed -E '/^sources.VSS/ s/\["TopMetal1", ([0-9]+)\.?[0-9]*,/["TopMetal1", \1.25,/' $(SOURCES_CONFIG) \
	  > $(CHECK_REPORTS)/moved_source.toml
	@if $(SOURCES_CHECK) --config $(CHECK_REPORTS)/moved_source.toml > $(CHECK_REPORTS)/moved_source.log; then \
	  echo "check-sources passed a moved supply source"; exit 1; \
	elif grep "FAIL VSS feed point" $(CHECK_REPORTS)/moved_source.log; then \
	  echo "check-sources rejects a moved supply source, as it must"; \
	else \
	  tail -n 5 $(CHECK_REPORTS)/moved_source.log; echo "check-sources failed otherwise on a moved source"; exit 1; \
	fi

# RLS SEED SWEEP
# The reference model's RLS over every seed of the committed and the
# one-pulse channels; no combining weight may reach the Q2.13 limit.
rls-sweep: tests/rls_seed_sweep.py
	python3 tests/rls_seed_sweep.py

# FLOPS BEHIND CLOCK GATES
# Each flop's clock pin traced to a gate's output in the final netlist. The
# second run reads a copy whose first gate output is cut, and must fail.
GATED_FLOPS = python3 tests/gated_flops.py

gated-flops: tests/gated_flops.py $(FINAL_NETLIST)
	@mkdir -p $(CHECK_REPORTS)
	$(GATED_FLOPS) $(FINAL_NETLIST) > $(CHECK_REPORTS)/gated_flops.txt; \
	  status=$$?; tail -n 3 $(CHECK_REPORTS)/gated_flops.txt; exit $$status
	sed '0,/\.GCLK([^)]*)/s//.GCLK()/' $(FINAL_NETLIST) > $(CHECK_REPORTS)/gated_flops_cut.v
	@if $(GATED_FLOPS) $(CHECK_REPORTS)/gated_flops_cut.v > $(CHECK_REPORTS)/gated_flops_cut.txt 2>&1; then \
	  echo "gated_flops passed a netlist with a cut gate output"; exit 1; \
	elif grep "has no GCLK net" $(CHECK_REPORTS)/gated_flops_cut.txt; then \
	  echo "gated_flops rejects a netlist with a cut gate output, as it must"; \
	else \
	  tail -n 3 $(CHECK_REPORTS)/gated_flops_cut.txt; echo "gated_flops failed otherwise on a cut gate output"; exit 1; \
	fi

.PHONY: check-em check-utilization check-sources rls-sweep gated-flops

# MODEL CASES
# The model's cases of both node-ID widths are written again into the build
# folder and compared with the committed ones.
CASES_DIR ?= $(BUILD)/cases

model-cases: model/fusilier_model.py model/channel.py model/rls.py tests/gen_cases.py
	@rm -rf $(CASES_DIR) && mkdir -p $(CASES_DIR)
	@python3 tests/gen_cases.py --out $(CASES_DIR) > $(CASES_DIR)/cases.log || { grep FAIL $(CASES_DIR)/cases.log >&2; exit 1; }
	@ls $(CASES_DIR)/workload_stream.hex $(CASES_DIR)/n128_workload_stream.hex > /dev/null
	@for file in $(CASES_DIR)/*.hex; do \
	  cmp $$file tests/cases/$$(basename $$file) || { echo "differs from the generator: $$file" >&2; exit 1; }; \
	done
	@echo "model-cases: $$(ls $(CASES_DIR)/*.hex | wc -l) files as generated"

.PHONY: model-cases
