# RELEASE 1.3
# The release 1.2 database is built from the tree as before. The ECO's RTL is
# a copy of rtl/ with eco/irq_low.patch applied, and its layout is a scripted
# stage on release 1.2's final database. The paths are set in the Makefile.

# PATCHED RTL
$(ECO_FILE_LIST): $(call hashed,$(FILE_LIST) $(RTL_FILES) $(ECO_PATCH))
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/rtl
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	grep -v '^ *\(#\|//\|$$\)' $(FILE_LIST) | sed 's#^#$(ECO_SRC)/#' > $@

# The sign-off command reads the design's files from a copy of design.json
# that lists the patched RTL.
ECO_DESIGN_JSON := $(ECO_DIR)/design.json

$(ECO_DESIGN_JSON): $(ECO_FILE_LIST) $(call hashed,$(DESIGN_JSON))
	python3 -c 'import json, sys; design = json.load(open("$(DESIGN_JSON)")); \
	design["files"] = ["$(ECO_SRC)/" + path for path in design["files"]]; \
	json.dump(design, open("$@", "w"), indent=2)'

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

.PHONY: eco-base eco-base-record eco-final

# OWN CHECKS ON THE ECO LAYOUT
# The release 1.2 steps run again with the ECO's layout, sign-off
# configuration, netlists and build folders. The ECO's final files are
# built by the rules above, so the sub-make takes them as they are.
ECO_SIGNOFF_OUT := $(BUILD)/signoff/fusilier-eco
ECO_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_LAYOUT) FINAL_DEF=$(ECO_LAYOUT)/6_final.def \
  FINAL_NETLIST=$(ECO_LAYOUT)/6_final.v FINAL_GDS=$(ECO_LAYOUT)/6_final.gds PLACED_NETLIST=$(ECO_LAYOUT)/6_final.v \
  SIGNOFF_CONFIG=signoff/fusilier_eco.toml SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
  VIEWS_DIR=$(ECO_DIR)/views VIEWS_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics CLOCK_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics \
  SPARES_USED=$(ECO_LAYOUT)/spares_used.txt FILL_TIMING_DIR=$(ECO_DIR)/fill_timing ANTENNA_DIR=$(ECO_DIR)/antenna \
  POWER_DIR=$(ECO_DIR)/power GATE_CHECK_DIR=$(ECO_DIR)/gate_checks CDC_DIR=$(ECO_DIR)/cdc EQUIV_DIR=$(ECO_DIR)/equiv \
  FILE_LIST=$(ECO_FILE_LIST) SYNTH_DIR=$(ECO_SYNTH_DIR) \
  -o $(ECO_LAYOUT)/6_final.odb -o $(ECO_LAYOUT)/6_final.def -o $(ECO_LAYOUT)/6_final.v -o $(SYNTH_NETLIST)

ECO_LAYOUT_STEPS := gds antenna-start signoff-run fill-timing views views-check pad-map clock-final scan-shift-final \
  xstate bist-gate check-em check-utilization power-reports power-split pad-transitions bench-cdc-final gated-flops \
  equiv-final antenna-collect

eco-layout-%: $(ECO_LAYOUT)/6_final.odb $(ECO_FILE_LIST)
	$(ECO_MAKE) $*

# The steps of make signoff for release 1.3, after those of release 1.2
ECO_SIGNOFF_STEPS := eco-final $(addprefix eco-layout-,$(ECO_LAYOUT_STEPS))
