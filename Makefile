SHELL := /bin/bash
.DEFAULT_GOAL := synth

# PATHS
BUILD := build
FILE_LIST := rtl/files.f
RTL_FILES = $(shell grep -v '^ *\(\#\|//\|+\|-\|$$\)' $(FILE_LIST) 2>/dev/null)
FUNC_SDC := constraints/func/fusilier.sdc
FUNC150_SDC := constraints/func150/fusilier.sdc
SHIFT_SDC := constraints/shift/fusilier.sdc
FUNC_SDC_FILES := $(wildcard constraints/func/*.sdc constraints/func150/*.sdc)
SHIFT_SDC_FILES := $(wildcard constraints/shift/*.sdc)
SIGNOFF_CONFIG := signoff/fusilier.toml
DESIGN_JSON := design.json

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/fusilier_chip.v
EQUIV_DIR := $(BUILD)/equiv
BENCH_DIR := $(BUILD)/bench
BENCH_TOP := fusilier_tb
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')

LAYOUT_DIR ?= $(BUILD)/layout
# Synthesis and the layout's setup repair work against the 150 MBd bin.
# Hold is the same in both bins inside the core, and at the decision pins
# tighter in the fast one.
FLOW_SDC := $(FUNC150_SDC)
PLACED_DEF ?= $(LAYOUT_DIR)/3_2_place.def
PLACED_NETLIST ?= $(LAYOUT_DIR)/3_2_place.v

# Spare map check (eco/eco.mk)
ECO_DIR := $(BUILD)/eco

# CONTENT STAMPS
# A stage is rebuilt when the content of one of its inputs changes, not its
# date: each input stands behind a checksum file that is rewritten only when
# the checksum differs.
STAMP_DIR := $(BUILD)/stamps
hashed = $(addprefix $(STAMP_DIR)/,$(addsuffix .sha256,$(1)))

$(STAMP_DIR)/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.NOTINTERMEDIATE: $(STAMP_DIR)/%.sha256
.PHONY: FORCE
FORCE:

include tools/tools.mk
-include flow/flow.mk
-include flow/gds.mk
-include flow/antenna.mk
-include flow/fill_timing.mk
-include flow/views.mk
-include tools/sim_checks.mk
-include tools/irq_bench.mk
-include tests/checks.mk
-include tests/power.mk
-include eco/eco.mk

.PHONY: synth equiv bench early signoff signoff-run clock-final scan-shift-final equiv-final ci ci-function ci-layout ci-early clean check-files

synth: $(SYNTH_NETLIST)

equiv: equiv-synth

bench: bench-runs

# Constraints and taps of the synthesized netlist, before any layout
early: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(BUILD)/signoff/early-synth

# SIGN-OFF
# The level from the RTL to the GDS, the sign-off command on it in the
# three modes, and the project's own checks on the final views. Every step
# runs, also after one has failed, and the summary line counts them. The
# current-density check reads the drop analysis of the sign-off run.
SIGNOFF_OUT := $(BUILD)/signoff/fusilier
FINAL_DEF := $(LAYOUT_DIR)/6_final.def
FINAL_NETLIST := $(LAYOUT_DIR)/6_final.v
SIGNOFF_STEPS := final gds antenna-start check-sources signoff-run fill-timing views views-check pad-map clock-final \
  scan-shift-final xstate bist-gate check-em check-utilization power-reports power-split pad-transitions bench-cdc \
  bench-cdc-final unit-benches rls-faults regs-faults snapshot-faults equiv-mutants gated-flops antenna-collect \
  irq-bench-rtl irq-bench-synth irq-bench-final eco-map-check

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "FAILED: $$step"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the figures.
SIGNOFF_FLAGS ?=

signoff-run: $(FINAL_DEF) $(LAYOUT_DIR)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

clock-final:
	$(MAKE) --no-print-directory clock_report CLOCK_STAGE=6_final

scan-shift-final:
	$(MAKE) --no-print-directory scan-shift PLACED_NETLIST=$(FINAL_NETLIST)

# The sign-off configuration lists the RTL files once more, in design.json.
check-files:
	@python3 -c 'import json, sys; \
	listed = json.load(open("$(DESIGN_JSON)"))["files"]; \
	wanted = [line.strip() for line in open("$(FILE_LIST)") if line.strip() and not line.lstrip().startswith(("#", "//"))]; \
	sys.exit(0 if listed == wanted else "$(DESIGN_JSON) and $(FILE_LIST) list different files")'

# CI
# Every step runs, also after one has failed, and the summary line counts them.
CI_STEPS := check-tools check-files ci-function bench-cdc unit-benches rls-faults regs-faults snapshot-faults rls-sweep synth final check-sources equiv-final scan-shift-final xstate bist-gate bench-cdc-final \
  ci-layout check_floorplan check-utilization gated-flops irq-bench-rtl irq-bench-synth irq-bench-final eco-map-check

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "FAILED: $$step"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/function

# Layout checks of sign-off on the final DEF, without the GDS decks and the
# workload
ci-layout: $(FINAL_DEF)
	signoff run $(SIGNOFF_CONFIG) --only placement,routing,antenna,slack,electrical,clocks,parasitics \
	  --out $(BUILD)/ci/layout

equiv-final:
	$(MAKE) --no-print-directory equiv-placed PLACED_NETLIST=$(FINAL_NETLIST)

ci-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/ci/early

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(BENCH_DIR) $(LAYOUT_DIR) $(ECO_DIR) $(IRQ_BENCH_DIR) $(BUILD)/signoff $(BUILD)/ci
