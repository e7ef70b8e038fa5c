SHELL := /bin/bash
.DEFAULT_GOAL := synth

# LEVELS
# The base keeps 32 node profiles and the derivative 128. Both come from one
# RTL, whose top file sets the node-ID width, and each has its own build
# folder, design file and sign-off configuration. LEVEL picks one.
LEVELS := fusilier fusilier128
LEVEL ?= fusilier
ifeq ($(LEVEL),fusilier)
TOP := fusilier_chip
BUILD := build
FILE_LIST := rtl/files.f
DESIGN_JSON := design.json
PROFILE_BANK := RM_IHPSG13_1P_64x64_c2_bm_bist
NODE_ID_BITS := 5
PLACE_SETUP_MARGIN := 0.3
CLOCK_SKEW_BOUND := 0.3
else ifeq ($(LEVEL),fusilier128)
TOP := fusilier128_chip
BUILD := build/fusilier128
FILE_LIST := rtl/files128.f
DESIGN_JSON := designs/fusilier128.json
PROFILE_BANK := RM_IHPSG13_1P_256x64_c2_bm_bist
NODE_ID_BITS := 7
PLACE_SETUP_MARGIN := 0.5
CLOCK_SKEW_BOUND := 0.25
else
$(error LEVEL must be one of $(LEVELS))
endif
# PLACE_SETUP_MARGIN is the setup margin, in ns, of the repair after
# placement and after the clock tree (flow/place.tcl). CLOCK_SKEW_BOUND, in
# ns, bounds the skew of the clock tree builder (flow/cts.tcl): at 0.3 ns
# the derivative's core clock came to 0.524 ns of skew at sign-off's slow
# corner against the limit of 0.45 ns, and at 0.25 ns to 0.342 ns.
SRAM_MASTERS := RM_IHPSG13_1P_256x48_c2_bm_bist $(PROFILE_BANK) RM_IHPSG13_1P_256x32_c2_bm_bist
export TOP SRAM_MASTERS PLACE_SETUP_MARGIN

# PATHS
RTL_FILES = $(shell grep -v '^ *\(\#\|//\|+\|-\|$$\)' $(FILE_LIST) 2>/dev/null) $(wildcard rtl/*.svh)
FUNC_SDC := constraints/func/fusilier.sdc
FUNC150_SDC := constraints/func150/fusilier.sdc
SHIFT_SDC := constraints/shift/fusilier.sdc
FUNC_SDC_FILES := $(wildcard constraints/func/*.sdc constraints/func150/*.sdc)
SHIFT_SDC_FILES := $(wildcard constraints/shift/*.sdc)
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_OUT := $(BUILD)/signoff/$(LEVEL)

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
EQUIV_DIR := $(BUILD)/equiv
BENCH_DIR := $(BUILD)/bench
BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')

LAYOUT_DIR := $(BUILD)/layout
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
-include tools/pins_bench.mk
-include tools/bin_screen.mk
-include tests/checks.mk
-include tests/power.mk
-include eco/eco.mk

.PHONY: synth equiv bench early signoff run-steps signoff-run clock-final scan-shift-final equiv-final ci ci-function ci-layout ci-early clean check-files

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
FINAL_DEF := $(LAYOUT_DIR)/6_final.def
FINAL_NETLIST := $(LAYOUT_DIR)/6_final.v
# Steps of each level, and steps that read the RTL's units or the pads'
# Liberty alone and run once.
SIGNOFF_STEPS := final gds check_gds antenna-start check-sources signoff-run fill-timing views views-check pad-map clock-final clear-paths-final \
  scan-shift-final xstate bist-gate check-em check-utilization power-reports power-split bench-cdc \
  bench-cdc-final gated-flops antenna-collect irq-bench-rtl irq-bench-synth irq-bench-final pins-bench-rtl pins-bench-final \
  eco-map-check equiv-final bin-screen
SIGNOFF_COMMON_STEPS := pad-transitions unit-benches rls-faults regs-faults snapshot-faults sram-faults equiv-mutants

# Every step runs, also after one has failed, and the summary line counts
# them. STEPS names the steps and RUN_LOG the log of this run of them.
run-steps:
	@passed=0; failed=0; \
	for step in $(STEPS); do \
	  echo "== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "passed: $$step in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); echo "FAILED: $$step in $$(( $$(date +%s) - start )) s"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The levels and the common steps run side by side, each into a log of its
# own, and the summary counts the steps of all. Two whole sign-off runs are
# kept apart by a lock, because each takes most of the machine's memory.
RUN_LOG_DIR := build/logs

define run_levels
	@mkdir -p $(RUN_LOG_DIR)
	@pids=(); \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory run-steps LEVEL=$$level STEPS="$(2)" > $(RUN_LOG_DIR)/$(1)_$$level.log 2>&1 & \
	  pids+=($$!); \
	done; \
	$(MAKE) --no-print-directory run-steps STEPS="$(3)" > $(RUN_LOG_DIR)/$(1)_common.log 2>&1 & \
	pids+=($$!); \
	wait "$${pids[@]}"; \
	passed=0; failed=0; \
	for part in $(LEVELS) common; do \
	  log=$(RUN_LOG_DIR)/$(1)_$$part.log; \
	  grep -h '^passed: \|^FAILED: \|^SIGNOFF \|^[0-9]* passed, [0-9]* failed$$' $$log | sed "s/^/$$part: /"; \
	  counts=$$(grep '^[0-9]* passed, [0-9]* failed$$' $$log | tail -n 1); \
	  [[ "$$counts" =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$$ ]] \
	    || { echo "$$part: no summary line in $$log"; failed=$$((failed + 1)); continue; }; \
	  passed=$$((passed + $${BASH_REMATCH[1]})); failed=$$((failed + $${BASH_REMATCH[2]})); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

signoff:
	$(call run_levels,signoff,$(SIGNOFF_STEPS),$(SIGNOFF_COMMON_STEPS))

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the figures.
SIGNOFF_FLAGS ?=

SIGNOFF_LOCK := build/signoff.lock

signoff-run: $(FINAL_DEF) $(LAYOUT_DIR)/6_final.gds
	@mkdir -p $(dir $(SIGNOFF_LOCK))
	flock $(SIGNOFF_LOCK) signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

clock-final:
	$(MAKE) --no-print-directory clock_report CLOCK_STAGE=6_final

scan-shift-final:
	$(MAKE) --no-print-directory scan-shift PLACED_NETLIST=$(FINAL_NETLIST)

# The sign-off configuration lists the RTL files once more, in the design file.
check-files:
	@python3 -c 'import json, sys; \
	listed = json.load(open("$(DESIGN_JSON)"))["files"]; \
	wanted = [line.strip() for line in open("$(FILE_LIST)") if line.strip() and not line.lstrip().startswith(("#", "//", "+", "-"))]; \
	sys.exit(0 if listed == wanted else "$(DESIGN_JSON) and $(FILE_LIST) list different files")'

# CI
# Each level from the RTL through placement, with its proof and early
# check, and the unit benches once. The steps on the routed layout run in
# make signoff.
CI_STEPS := check-files ci-function bench-cdc synth place check-sources equiv-placed scan-shift ci-early \
  check_floorplan irq-bench-rtl irq-bench-synth pins-bench-rtl bin-screen-rtl bin-screen-files
CI_COMMON_STEPS := check-tools unit-benches rls-faults regs-faults snapshot-faults sram-faults rls-sweep model-cases

ci:
	$(call run_levels,ci,$(CI_STEPS),$(CI_COMMON_STEPS))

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
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(BENCH_DIR) $(LAYOUT_DIR) $(ECO_DIR) $(IRQ_BENCH_DIR) $(BIN_SCREEN_DIR) $(BUILD)/signoff $(BUILD)/ci
