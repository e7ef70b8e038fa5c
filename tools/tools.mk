# TOOLS
SYNTH := gatesyn
PNR := laypnr -exit
SIM := poppy
EQUIV := eqcheck

PNR_THREADS ?= 8
PNR_FLAGS ?= -no_splash -threads $(PNR_THREADS)
# The router's tree builder spends skew on timing unless it is bounded, and
# balances gated branches by delaying them; both options are its own. The
# bound is the level's CLOCK_SKEW_BOUND (Makefile). A plain assignment, so
# that the value exported by the make of both levels does not reach the
# other level's make; the command line still overrides it.
CTS_ARGS = -max_skew $(CLOCK_SKEW_BOUND) -no_tree_balance
export CTS_ARGS
# Setup repair weighs 1% of the period against 1.2% of area by default and
# stopped there 0.15 ns short of its margin at 6.666 ns with 119% of the
# cell area still free; the router's own setting lets it go on. It also
# repairs by the worst end alone unless told to close every end within
# reach, which left 229 ends of the derivative under the margin after the
# tree stage. At its normal effort and with the logic's form kept, the
# repair left the FFEs' partial sums chained over long wires, 920 um on the
# derivative's worst path in W29, and that path missed setup with the fill.
# At high effort, and with -remap on the placement and after the tree,
# the FFEs' D pins stand 0.64 ns or more after the tree (run Q3), and the
# placed netlist is still proved against the RTL.
REPAIR_OPT_CONFIG ?= -area_per_period 20 -close_reachable 1 -effort high
export REPAIR_OPT_CONFIG
PLACE_REPAIR_ARGS ?= -remap
export PLACE_REPAIR_ARGS
SYNTH_THREADS ?= 4
SIM_THREADS ?= 4
# Benches that instantiate the chip or bind into it take the level's top
# module and bench by name.
LEVEL_DEFINES = -DFUSILIER_CHIP=$(TOP) -DFUSILIER_BENCH=$(BENCH_TOP) -DFUSILIER_NODE_ID_BITS=$(NODE_ID_BITS)
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800

PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
export PLATFORM_DIR
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MACROS := $(SRAM_MASTERS)
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(KIT_MACROS),$(firstword $(wildcard $(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib \
    $(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)))
# The pads are modelled as wires in the equivalence check, so that inputs
# held there reach the core.
EQUIV_LIBS := $(filter-out %sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBS))
KIT_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(KIT_MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)

# The four tools come with the machine and cannot be installed by the project.
check-tools:
	@for command in $(SYNTH) $(firstword $(PNR)) $(SIM) $(EQUIV); do \
	  command -v $$command > /dev/null || { echo "missing tool: $$command" >&2; exit 1; }; \
	done

# SYNTHESIS
$(SYNTH_NETLIST): $(call hashed,tools/synth.tcl $(FILE_LIST) $(RTL_FILES) $(FUNC_SDC_FILES))
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(FILE_LIST) $(SYNTH_THREADS) $(FLOW_SDC) $(TOP) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/unit_cells.txt

# EQUIVALENCE
# The reference names the bits of unpacked arrays as synthesis does.
# The checker refuses inputs reached through a symbolic link or lying in its
# own working folder, so each job runs in the resolved folder with its inputs
# copied one level below.
$(EQUIV_DIR)/%/in/ref.v: $(FILE_LIST) $(RTL_FILES) tools/tools.mk tools/eqcheck_pads.v tools/eqcheck_supply_pads.v
	@rm -rf $(EQUIV_DIR)/$*
	@mkdir -p $(EQUIV_DIR)/$*/in
	cp tools/eqcheck_pads.v $(EQUIV_DIR)/$*/in/pads.v
	$(SYNTH) ref --top $(TOP) --names flat $(addprefix --lib ,$(EQUIV_LIBS)) -f $(FILE_LIST) \
	  tools/eqcheck_pads.v tools/eqcheck_supply_pads.v --findings $(EQUIV_DIR)/$*/in/ref.found -o $@ > $(EQUIV_DIR)/$*/ref.log 2>&1 \
	  || { tail -n 30 $(EQUIV_DIR)/$*/ref.log; exit 1; }

# The synthesis stages guide the search. They name the pad cells too, which
# the checker must then find among the stages' own modules.
define copy_stages
	rm -rf $(1)
	cp -r $(SYNTH_DIR)/stages $(1)
	for stage in $(1)/*.v; do cat tools/eqcheck_pads.v >> $$stage; done
endef

equiv-synth: $(EQUIV_DIR)/synth/in/ref.v $(SYNTH_NETLIST)
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/synth/in/net.v
	$(call copy_stages,$(EQUIV_DIR)/synth/in/stages)
	tools/eqcheck_job.sh $(EQUIV_DIR)/synth synth "$(EQUIV_LIBS)" $(EQUIV_THREADS) $(EQUIV_WALL_S)
	cd "$$(realpath $(EQUIV_DIR)/synth)" && $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -n 5 run.log; exit $$status

equiv-placed: $(EQUIV_DIR)/placed/in/ref.v $(PLACED_NETLIST)
	cp $(PLACED_NETLIST) $(EQUIV_DIR)/placed/in/net.v
	$(call copy_stages,$(EQUIV_DIR)/placed/in/stages)
	tools/eqcheck_job.sh $(EQUIV_DIR)/placed scan "$(EQUIV_LIBS)" $(EQUIV_THREADS) $(EQUIV_WALL_S)
	cd "$$(realpath $(EQUIV_DIR)/placed)" && $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -n 5 run.log; exit $$status

# MUTANTS PROVED EQUIVALENT
# Survivors of sign-off's mutants check that no test can catch are proved
# equivalent instead: each patch in tests/mutants/ is applied to a copy of
# the RTL, the unit named is synthesized from the copy and proved against the
# unmutated RTL at all its outputs and register inputs. Each entry is
# patch:unit:expected, where a control (different) must be found unequal,
# which shows that the proof sees the mutated logic. Only the checker's exit
# 0 proves, and only its exit 1 finds; no answer fails. See runs/mutants.rst.
MUTANT_EQUIV_DIR ?= $(EQUIV_DIR)/mutants
MUTANT_EQUIV_WALL_S ?= 600
EQUIV_MUTANTS := normalize_magnitude_bit1:fusilier_rls_normalize:equivalent \
  normalize_magnitude_bit1:fusilier_rls:equivalent \
  normalize_magnitude_bit2:fusilier_rls_normalize:different \
  normalize_magnitude_bit2:fusilier_rls:different

equiv-mutants: $(FILE_LIST) $(RTL_FILES) tools/mutant_equiv.sh tools/mutant_synth.tcl $(wildcard tests/mutants/*.patch)
	@mkdir -p $(MUTANT_EQUIV_DIR)
	@failed=0; passed=0; \
	for entry in $(EQUIV_MUTANTS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; unit=$${rest%%:*}; expect=$${rest#*:}; \
	  if tools/mutant_equiv.sh $(MUTANT_EQUIV_DIR)/$${name}__$$unit $$unit tests/mutants/$$name.patch $$expect \
	       $(EQUIV_THREADS) $(MUTANT_EQUIV_WALL_S); then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed as expected, $$failed not"; \
	test $$failed -eq 0 -a $$passed -gt 0

# SIMULATION
# One run of the testbench for each entry of the bench's plusargs in design.json.
bench-runs: $(FILE_LIST) $(RTL_FILES) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	@{ printf '%s\n' $(KIT_MODELS); grep -v '^ *\(#\|//\|$$\)' $(FILE_LIST); printf '%s\n' $(BENCH_FILES); } \
	  > $(BENCH_DIR)/files.f
	@python3 -c 'import json; [print(p) for p in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]' \
	  > $(BENCH_DIR)/runs.txt
	@failed=0; passed=0; \
	while read -r words; do \
	  name=$$(echo "$$words" | tr -d '+' | tr ' ' ','); \
	  if $(SIM) sim -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) --seed 1 --threads $(SIM_THREADS) \
	       -DFUNCTIONAL $$words +period_ns=7.5 > $(BENCH_DIR)/$$name.log 2>&1 \
	     && tail -n 1 $(BENCH_DIR)/$$name.log | grep -q '^BENCH PASS'; then \
	    passed=$$((passed + 1)); echo "pass  $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$name ($(BENCH_DIR)/$$name.log)"; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# Shift through the four chains of the placed netlist, each checked against
# the length that the stitch stage wrote. The second run claims chain 0 one
# flop longer than it is, and must fail.
SCAN_SHIFT = $(SIM) sim tests/scan_shift_tb.sv $(PLACED_NETLIST) $(KIT_MODELS) --top scan_shift_tb --seed 1 $(LEVEL_DEFINES) \
  -nospecify -DFUNCTIONAL --threads $(SIM_THREADS)
SCAN_LENGTHS = $$(awk -v extra=$(1) '!/^\#/ {n[$$1]++} END {for (c = 0; c < 4; c++) printf "+length%d=%d ", c, n[c] + (c == 0 ? extra : 0)}' \
  $(LAYOUT_DIR)/scan_chains.txt)

scan-shift: $(PLACED_NETLIST) tests/scan_shift_tb.sv
	@mkdir -p $(LAYOUT_DIR)/logs
	$(SCAN_SHIFT) $(call SCAN_LENGTHS,0) > $(LAYOUT_DIR)/logs/scan_shift.log 2>&1; \
	  status=$$?; tail -n 6 $(LAYOUT_DIR)/logs/scan_shift.log; exit $$status
	@if $(SCAN_SHIFT) $(call SCAN_LENGTHS,1) > $(LAYOUT_DIR)/logs/scan_shift_long.log 2>&1; then \
	  echo "scan-shift passed a chain 0 one flop too long"; exit 1; \
	elif grep "FAIL  chain 0" $(LAYOUT_DIR)/logs/scan_shift_long.log; then \
	  echo "scan-shift rejects a chain 0 one flop too long, as it must"; \
	else \
	  tail -n 5 $(LAYOUT_DIR)/logs/scan_shift_long.log; echo "scan-shift failed otherwise on a chain 0 one flop too long"; exit 1; \
	fi

.PHONY: check-tools equiv-synth equiv-placed equiv-mutants bench-runs scan-shift
