# RELEASE 1.3
# The release 1.2 database is built from the tree as before. The ECO's RTL is
# a copy of rtl/ with eco/irq_low.patch applied, and its layout is a scripted
# stage on release 1.2's final database. The paths are set in the Makefile.

# PATCHED RTL
# Release 1.2's file list by name, since the sub-make of the own checks
# below sets FILE_LIST to the copy's.
BASE_FILE_LIST := rtl/files.f
BASE_RTL_FILES := $(shell grep -v '^ *\(\#\|//\|+\|-\|$$\)' $(BASE_FILE_LIST) 2>/dev/null)

ifneq ($(FILE_LIST),$(ECO_FILE_LIST))
$(ECO_FILE_LIST): $(call hashed,$(BASE_FILE_LIST) $(BASE_RTL_FILES) $(ECO_PATCH))
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/rtl
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	grep -v '^ *\(#\|//\|$$\)' $(BASE_FILE_LIST) | sed 's#^#$(ECO_SRC)/#' > $@

# The sign-off command reads the design's files from a copy of design.json
# that lists the patched RTL.
ECO_DESIGN_JSON := $(ECO_DIR)/design.json

$(ECO_DESIGN_JSON): $(ECO_FILE_LIST) $(call hashed,$(DESIGN_JSON))
	python3 -c 'import json, sys; design = json.load(open("$(DESIGN_JSON)")); \
	design["files"] = ["$(ECO_SRC)/" + path for path in design["files"]]; \
	json.dump(design, open("$@", "w"), indent=2)'

endif

eco-src: $(ECO_FILE_LIST) $(ECO_DESIGN_JSON)

eco-synth: $(ECO_SYNTH_NETLIST)

.PHONY: eco-src eco-synth

# RELEASE 1.2'S DATABASE
# The ECO starts from the released layout only. Two rebuilds of release 1.2
# from the tree gave the same files, and the checksums of those files stand
# in eco/base.sha256; a rebuild that differs stops the ECO.
ECO_BASE_FILES := 6_final.def 6_final.v 6_final.odb scan_chains.txt

eco-base: $(FINAL_DEF) $(FINAL_NETLIST) $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/scan_chains.txt
	cd $(LAYOUT_DIR) && sha256sum --check --strict $(CURDIR)/eco/base.sha256

# Writes eco/base.sha256 from a build of release 1.2, once its rebuilds agree
eco-base-record: $(FINAL_DEF) $(FINAL_NETLIST) $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/scan_chains.txt
	cd $(LAYOUT_DIR) && sha256sum $(ECO_BASE_FILES) > $(CURDIR)/eco/base.sha256

# The sub-make of the own checks below sets LAYOUT_DIR to the ECO's layout,
# whose files it takes as built: the rules that build them stand only in
# the top make.
ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT))

# SPARE MAP
# The changed cones of the patched netlist, mapped onto spares of release
# 1.2's final netlist: the connections to make, the spares used, the renewed
# scan chains and the loads of the tapped nets.
ECO_MAP_FILES := $(ECO_LAYOUT)/eco_edits.tcl $(ECO_LAYOUT)/spares_used.txt $(ECO_LAYOUT)/scan_chains.txt \
  $(ECO_LAYOUT)/eco_loads.txt $(ECO_LAYOUT)/eco_map.txt
ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(ECO_LAYOUT)/eco_edits.tcl: $(call hashed,$(FINAL_NETLIST) $(FINAL_DEF) $(LAYOUT_DIR)/scan_chains.txt \
    $(ECO_SYNTH_NETLIST) eco/map_spares.py eco/netlist.py eco/base.sha256)
	$(MAKE) --no-print-directory eco-base
	@mkdir -p $(ECO_LAYOUT)
	python3 eco/map_spares.py --netlist $(FINAL_NETLIST) --def $(FINAL_DEF) --chains $(LAYOUT_DIR)/scan_chains.txt \
	  --synth $(ECO_SYNTH_NETLIST) --liberty $(ECO_LIBERTY) --out $(ECO_LAYOUT)

$(filter-out %/eco_edits.tcl,$(ECO_MAP_FILES)): $(ECO_LAYOUT)/eco_edits.tcl

# ECO LAYOUT
# The connections are made on release 1.2's final database and the nets
# that they touch are routed again. The stage writes the ECO's final views.
$(ECO_LAYOUT)/6_final.odb: $(call hashed,$(LAYOUT_DIR)/6_final.odb $(ECO_LAYOUT)/eco_edits.tcl eco/apply.tcl flow/common.tcl)
	@mkdir -p $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/reports
	LAYOUT_DIR=$(ECO_LAYOUT) ECO_BASE_ODB=$(LAYOUT_DIR)/6_final.odb ECO_EDITS=$(ECO_LAYOUT)/eco_edits.tcl \
	  $(PNR) $(PNR_FLAGS) eco/apply.tcl > $(ECO_LAYOUT)/logs/7_1_spares.log 2>&1 \
	  || { tail -n 30 $(ECO_LAYOUT)/logs/7_1_spares.log; exit 1; }
	@grep "^eco: " $(ECO_LAYOUT)/logs/7_1_spares.log | cut -c1-200
	@cat $(ECO_LAYOUT)/reports/7_1_spares_summary.rpt | tail -n 3

$(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/6_final.v: $(ECO_LAYOUT)/6_final.odb

eco-final: $(ECO_LAYOUT)/6_final.odb

endif

.PHONY: eco-base eco-base-record eco-final

# OWN CHECKS ON THE ECO LAYOUT
# The release 1.2 steps run again with the ECO's layout, sign-off
# configuration, netlists and build folders. The ECO's final files are
# built by the rules above, so the sub-make takes them as they are. The
# pad map must come out as the committed one, which names release 1.2's DEF,
# because the ECO moves no pad.
ECO_SIGNOFF_OUT := $(BUILD)/signoff/fusilier-eco
ECO_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_LAYOUT) FINAL_DEF=$(ECO_LAYOUT)/6_final.def \
  FINAL_NETLIST=$(ECO_LAYOUT)/6_final.v FINAL_GDS=$(ECO_LAYOUT)/6_final.gds PLACED_NETLIST=$(ECO_LAYOUT)/6_final.v \
  SIGNOFF_CONFIG=signoff/fusilier_eco.toml SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
  VIEWS_DIR=$(ECO_DIR)/views VIEWS_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics CLOCK_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics \
  SPARES_USED=$(ECO_LAYOUT)/spares_used.txt FILL_TIMING_DIR=$(ECO_DIR)/fill_timing ANTENNA_DIR=$(ECO_DIR)/antenna \
  POWER_DIR=$(ECO_DIR)/power GATE_CHECK_DIR=$(ECO_DIR)/gate_checks CDC_DIR=$(ECO_DIR)/cdc EQUIV_DIR=$(ECO_DIR)/equiv \
  FILE_LIST=$(ECO_FILE_LIST) SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) CLOCK_STAGE=6_final \
  PAD_MAP_DEF_NAME=$(FINAL_DEF) \
  -o $(ECO_LAYOUT)/6_final.odb -o $(ECO_LAYOUT)/6_final.def -o $(ECO_LAYOUT)/6_final.v -o $(SYNTH_NETLIST)

# The wrappers clock-final, scan-shift-final and equiv-final call make once
# more, which would not take the ECO's files as built, so their own
# targets run here.
ECO_LAYOUT_STEPS_BEFORE := gds antenna-start
ECO_LAYOUT_STEPS := fill-timing views views-check pad-map clock_report scan-shift \
  xstate bist-gate check-em check-utilization power-reports power-split pad-transitions bench-cdc-final gated-flops \
  equiv-placed antenna-collect

# In that sub-make a layout stage of release 1.2's flow must never run.
ifeq ($(LAYOUT_DIR),$(ECO_LAYOUT))
define run_stage
	@echo "FAIL the ECO's checks would run stage $(2) of release 1.2's flow in $(LAYOUT_DIR)"; exit 1
endef
endif

eco-layout-%: $(ECO_LAYOUT)/6_final.odb eco-src
	$(ECO_MAKE) $*

# The steps of make signoff for release 1.3, after those of release 1.2
ECO_SIGNOFF_STEPS := eco-final eco-map-check $(addprefix eco-layout-,$(ECO_LAYOUT_STEPS_BEFORE)) eco-signoff-run \
  $(addprefix eco-layout-,$(ECO_LAYOUT_STEPS)) eco-timing eco-masks \
  eco-bench-rtl eco-bench-synth eco-bench-final eco-bench-base eco-faults

# The sign-off command on the ECO runs from the top make. Its planted faults
# call make in a copy of the project, which must not inherit the sub-make's
# variables above (with FILE_LIST set to the patched copy, make eco-src
# there does nothing), so MAKEFLAGS is cleared for it.
ECO_SIGNOFF_ONLY ?=
eco-signoff-run: $(ECO_LAYOUT)/6_final.odb eco-src
	@test -f $(ECO_LAYOUT)/6_final.gds || { echo "missing $(ECO_LAYOUT)/6_final.gds"; exit 1; }
	env -u MAKEFLAGS -u MAKELEVEL signoff run signoff/fusilier_eco.toml --out $(ECO_SIGNOFF_OUT) \
	  $(if $(ECO_SIGNOFF_ONLY),--only $(ECO_SIGNOFF_ONLY)) $(SIGNOFF_FLAGS)

# Release 1.3's steps alone, after a make signoff or on a build that holds
# release 1.2's final database
signoff-eco:
	@passed=0; failed=0; \
	for step in $(ECO_SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "FAILED: $$step"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: eco-signoff-run signoff-eco

# ECO TIMING
# Setup and hold of every register pin that the ECO wired, in both modes at
# the slow and fast corners, from sign-off's tables without and with the
# fill. The second run reads a copy of the tables without the fast shift
# hold path into the IRQ_LOW flop's scan input, and must fail.
ECO_TIMING = python3 eco/eco_timing.py --edits $(ECO_LAYOUT)/eco_edits.tcl
ECO_TIMING_CUT := $(ECO_DIR)/timing_cut

eco-timing: eco/eco_timing.py $(ECO_LAYOUT)/eco_edits.tcl
	$(ECO_TIMING) --run bare=$(ECO_SIGNOFF_OUT) --run filled=$(ECO_DIR)/fill_timing/slack_filled \
	  --out $(ECO_LAYOUT)/reports/eco_timing.rpt | tail -n 1
	@rm -rf $(ECO_TIMING_CUT)
	@for mode in func shift; do for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  mkdir -p $(ECO_TIMING_CUT)/timing/$$mode/$$corner; \
	  grep -v 'hold.*spare_[0-9]*_[0-9]*_flop/SCD' $(ECO_SIGNOFF_OUT)/timing/$$mode/$$corner/sta.tsv \
	    > $(ECO_TIMING_CUT)/timing/$$mode/$$corner/sta.tsv; \
	done; done
	@if $(ECO_TIMING) --run cut=$(ECO_TIMING_CUT) > $(ECO_TIMING_CUT)/check.log 2>&1; then \
	  echo "eco_timing.py passed tables without the scan input's hold path"; exit 1; \
	elif grep -m 1 "FAIL cut shift fast hold: no hold path to spare_[0-9]*_[0-9]*_flop/SCD" $(ECO_TIMING_CUT)/check.log; then \
	  echo "eco_timing.py rejects tables without the scan input's hold path, as it must"; \
	else \
	  tail -n 3 $(ECO_TIMING_CUT)/check.log; echo "eco_timing.py failed otherwise on the cut tables"; exit 1; \
	fi

.PHONY: eco-timing

# MASKS
# Release 1.2's GDS against the ECO's, layer by layer, fill included: only
# Metal1 to Metal4 and Via1 to Via3 may differ. The second run adds a 1 um
# square of Metal5 to the ECO's layout and compares that mask alone, and
# must fail.
MASK_DIFF = python3 eco/mask_diff.py --before $(LAYOUT_DIR)/6_final.gds --after $(ECO_LAYOUT)/6_final.gds \
  --top $(GDS_TOP) --layers $(PLATFORM_DIR)/sg13g2.lyp

eco-masks: eco/mask_diff.py
	@test -f $(ECO_LAYOUT)/6_final.gds || { echo "missing $(ECO_LAYOUT)/6_final.gds"; exit 1; }
	$(MASK_DIFF) --out $(ECO_LAYOUT)/reports/mask_diff.rpt > $(ECO_LAYOUT)/logs/mask_diff.log 2>&1; \
	  status=$$?; grep "changed\|^mask diff" $(ECO_LAYOUT)/logs/mask_diff.log; exit $$status
	@if $(MASK_DIFF) --only Metal5 --plant 67/0 > $(ECO_LAYOUT)/logs/mask_diff_planted.log 2>&1; then \
	  echo "mask_diff.py passed a Metal5 square added by the ECO"; exit 1; \
	elif grep -m 1 "held layers changed: Metal5.drawing" $(ECO_LAYOUT)/logs/mask_diff_planted.log; then \
	  echo "mask_diff.py rejects a Metal5 square added by the ECO, as it must"; \
	else \
	  tail -n 3 $(ECO_LAYOUT)/logs/mask_diff_planted.log; echo "mask_diff.py failed otherwise on the planted square"; exit 1; \
	fi

.PHONY: eco-masks

# The map must stop on a netlist that lacks the patch: release 1.2's own
# synthesized netlist in place of the patched one.
eco-map-check: eco/map_spares.py eco/netlist.py $(FINAL_NETLIST) $(FINAL_DEF) $(SYNTH_NETLIST)
	@mkdir -p $(ECO_DIR)/map_check
	@if python3 eco/map_spares.py --netlist $(FINAL_NETLIST) --def $(FINAL_DEF) --chains $(LAYOUT_DIR)/scan_chains.txt \
	    --synth $(SYNTH_NETLIST) --liberty $(ECO_LIBERTY) --out $(ECO_DIR)/map_check > $(ECO_DIR)/map_check/map.log 2>&1; then \
	  echo "map_spares.py mapped release 1.2's own netlist as a patch"; exit 1; \
	elif grep -m 1 "FAIL eco map: the patch changes registers \[\] and adds \[\]" $(ECO_DIR)/map_check/map.log; then \
	  echo "map_spares.py stops on a netlist without the patch, as it must"; \
	else \
	  tail -n 3 $(ECO_DIR)/map_check/map.log; echo "map_spares.py failed otherwise on release 1.2's netlist"; exit 1; \
	fi

.PHONY: eco-map-check
