# LAYOUT SETTINGS
PLATFORM_DIR ?= /opt/orfs/flow/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PLACED_PICTURE ?= doc/images/placed.png
OPENROAD ?= openroad
export PLATFORM_DIR SRAM_DIR LAYOUT_DIR SYNTH_NETLIST FLOW_SDC SHIFT_SDC

# The bridges between the pad cells and their bond pads are the flow's own
# cell, written with the layout.
PAD_BRIDGE_LEF := $(LAYOUT_DIR)/fusilier_pad_bridge.lef
PAD_BRIDGE_GDS := $(LAYOUT_DIR)/fusilier_pad_bridge.gds
export PAD_BRIDGE_LEF

LAYOUT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(PAD_BRIDGE_LEF) \
  $(foreach macro,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(macro).lef)

$(PAD_BRIDGE_LEF) $(PAD_BRIDGE_GDS) &: flow/pad_bridge.py
	@mkdir -p $(LAYOUT_DIR)
	python3 flow/pad_bridge.py --lef $(PAD_BRIDGE_LEF) --gds $(PAD_BRIDGE_GDS)

# The router's own settings, which the tools' make include gives, stand in
# a file that is rewritten only when they change.
TOOL_SETTINGS := $(STAMP_DIR)/tool_settings.txt

$(TOOL_SETTINGS): FORCE
	@mkdir -p $(dir $@)
	@printf 'CTS_ARGS=%s\nREPAIR_OPT_CONFIG=%s\nPLACE_SETUP_MARGIN=%s\nPLACE_REPAIR_ARGS=%s\n' '$(CTS_ARGS)' '$(REPAIR_OPT_CONFIG)' \
	  '$(PLACE_SETUP_MARGIN)' '$(PLACE_REPAIR_ARGS)' > $@.new; \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each stage reads the database of the one before and writes its own .odb
# and .def, with its log under logs/ and its run time in stage_times.txt.
define run_stage
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	@start=$$(date +%s%N); \
	echo "$(PNR) $(PNR_FLAGS) flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(2).log"; \
	$(PNR) $(PNR_FLAGS) flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(( ($$(date +%s%N) - start) / 1000000 )) ms" >> $(LAYOUT_DIR)/reports/stage_times.txt
endef

# FLOORPLAN
$(LAYOUT_DIR)/2_1_floorplan.odb: $(call hashed,$(SYNTH_NETLIST) flow/floorplan.tcl flow/common.tcl $(PAD_BRIDGE_LEF))
	$(call run_stage,floorplan,2_1_floorplan)

$(LAYOUT_DIR)/2_2_pads.odb: $(call hashed,$(LAYOUT_DIR)/2_1_floorplan.odb flow/pads.tcl flow/common.tcl)
	$(call run_stage,pads,2_2_pads)

$(LAYOUT_DIR)/2_3_macros.odb: $(call hashed,$(LAYOUT_DIR)/2_2_pads.odb flow/macros.tcl flow/common.tcl)
	$(call run_stage,macros,2_3_macros)

# Scan flops go in before the grid, because the kit's scan swap fails once
# the grid is built.
$(LAYOUT_DIR)/2_4_scan.odb: $(call hashed,$(LAYOUT_DIR)/2_3_macros.odb flow/scan_replace.tcl flow/common.tcl)
	$(call run_stage,scan_replace,2_4_scan)

$(LAYOUT_DIR)/2_5_pdn.odb: $(call hashed,$(LAYOUT_DIR)/2_4_scan.odb flow/pdn.tcl flow/common.tcl)
	$(call run_stage,pdn,2_5_pdn)

# PLACEMENT
$(LAYOUT_DIR)/3_1_stitch.odb: $(call hashed,$(LAYOUT_DIR)/2_5_pdn.odb flow/scan_stitch.tcl flow/common.tcl $(FUNC_SDC_FILES))
	$(call run_stage,scan_stitch,3_1_stitch)

$(LAYOUT_DIR)/3_2_place.odb: $(call hashed,$(LAYOUT_DIR)/3_1_stitch.odb flow/place.tcl flow/spares.tcl flow/common.tcl $(FUNC_SDC_FILES)) $(TOOL_SETTINGS)
	$(call run_stage,place,3_2_place)

$(PLACED_DEF) $(PLACED_NETLIST) $(LAYOUT_DIR)/scan_chains.txt: $(LAYOUT_DIR)/3_2_place.odb

# Vectorless drop and current, fed at the core supply pads
$(LAYOUT_DIR)/reports/ir_current.rpt: $(call hashed,$(LAYOUT_DIR)/3_2_place.odb flow/ir.tcl flow/common.tcl)
	$(call run_stage,ir,ir)

floorplan: $(LAYOUT_DIR)/2_5_pdn.odb

place: $(LAYOUT_DIR)/3_2_place.odb

ir: $(LAYOUT_DIR)/reports/ir_current.rpt

# PICTURE
# The picture is drawn in true colour and then written with a fixed palette,
# which keeps it under 100 kB.
picture: $(LAYOUT_DIR)/3_2_place.odb flow/picture.tcl flow/png_palette.py
	@mkdir -p $(dir $(PLACED_PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(LAYOUT_DIR)/reports/placed_full.png \
	  $(OPENROAD) -exit -no_splash flow/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/picture.log; exit 1; }
	python3 flow/png_palette.py $(LAYOUT_DIR)/reports/placed_full.png $(PLACED_PICTURE) \
	  --comment "written by make picture (flow/picture.tcl, flow/png_palette.py) from $(PLACED_DEF)"
	@ls -l $(PLACED_PICTURE)

# CHECKS
# The second run holds a copy of the placed DEF with one SRAM turned the
# wrong way, and must fail.
FLOORPLAN_CHECK = python3 tests/check_floorplan.py $(addprefix --lef ,$(LAYOUT_LEFS)) \
  --chains $(LAYOUT_DIR)/scan_chains.txt --flow flow

check_floorplan: $(LAYOUT_DIR)/3_2_place.odb tests/check_floorplan.py
	$(FLOORPLAN_CHECK) --def $(PLACED_DEF)
	sed -E 's/^( *- \S*u_ffe_bank1\S* RM_IHPSG13_\S+ \+ \S+ \( [0-9]+ [0-9]+ \)) N /\1 FS /' \
	  $(PLACED_DEF) > $(LAYOUT_DIR)/reports/turned_macro.def
	@if $(FLOORPLAN_CHECK) --def $(LAYOUT_DIR)/reports/turned_macro.def > $(LAYOUT_DIR)/reports/turned_macro.log; then \
	  echo "check_floorplan passed a DEF with a turned macro"; exit 1; \
	elif grep "FAIL u_ffe_bank1 is FS" $(LAYOUT_DIR)/reports/turned_macro.log; then \
	  echo "check_floorplan rejects a turned macro, as it must"; \
	else \
	  tail -n 5 $(LAYOUT_DIR)/reports/turned_macro.log; echo "check_floorplan failed otherwise on the turned macro"; exit 1; \
	fi

# The routed picture shows the signal wires as well; fill cells are left out.
ROUTED_PICTURE ?= doc/images/routed.png

picture-routed: $(LAYOUT_DIR)/6_final.def flow/picture.tcl flow/png_palette.py
	@mkdir -p $(dir $(ROUTED_PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/6_final.def PICTURE_PNG=$(LAYOUT_DIR)/reports/routed_full.png \
	  PICTURE_HIDE_FILL=1 $(OPENROAD) -exit -no_splash flow/picture.tcl > $(LAYOUT_DIR)/logs/picture_routed.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/picture_routed.log; exit 1; }
	python3 flow/png_palette.py $(LAYOUT_DIR)/reports/routed_full.png $(ROUTED_PICTURE) \
	  --comment "written by make picture-routed (flow/picture.tcl, flow/png_palette.py) from $(LAYOUT_DIR)/6_final.def"
	@ls -l $(ROUTED_PICTURE)

.PHONY: floorplan place ir picture picture-routed check_floorplan

# CLOCK TREE
$(LAYOUT_DIR)/4_1_cts.odb: $(call hashed,$(LAYOUT_DIR)/3_2_place.odb flow/cts.tcl flow/clock_gates.tcl flow/clock_balance.tcl flow/common.tcl $(FUNC_SDC_FILES)) $(TOOL_SETTINGS)
	$(call run_stage,cts,4_1_cts)

# GLOBAL ROUTE
$(LAYOUT_DIR)/5_1_grt.odb: $(call hashed,$(LAYOUT_DIR)/4_1_cts.odb flow/global_route.tcl flow/common.tcl $(FUNC_SDC_FILES))
	$(call run_stage,global_route,5_1_grt)

cts: $(LAYOUT_DIR)/4_1_cts.odb

global_route: $(LAYOUT_DIR)/5_1_grt.odb

# CLOCK REPORT
# Each corner of each functional bin is timed in a session of its own. The
# tree is the same in both bins, and the gate enables are timed in each.
# The last run sets the skew limit below any tree that can be built and
# must fail, and so must the same run with the read registers held to 1 um
# of their SRAM pins.
CLOCK_STAGE ?= 4_1_cts
CLOCK_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
CLOCK_MODES := func150 func
CLOCK_REPORT = CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) $(PNR) $(PNR_FLAGS) flow/clock_report.tcl

clock_report: $(LAYOUT_DIR)/$(CLOCK_STAGE).odb flow/clock_report.tcl
	@mkdir -p $(LAYOUT_DIR)/logs
	@for mode in $(CLOCK_MODES); do for corner in slow fast; do \
	  name=$(CLOCK_STAGE)_clocks_$${mode}_$$corner; \
	  CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(CLOCK_REPORT) > $(LAYOUT_DIR)/logs/$$name.log 2>&1; \
	  status=$$?; cat $(LAYOUT_DIR)/reports/$$name.rpt 2>/dev/null; \
	  test $$status -eq 0 || { tail -n 5 $(LAYOUT_DIR)/logs/$$name.log; exit 1; }; \
	done; done
	@if CLOCK_MODE=func150 CLOCK_CORNER=slow CORE_SKEW_LIMIT=0.01 READ_REGISTER_REACH=1 CLOCK_REPORT_TAG=tight $(CLOCK_REPORT) \
	    > $(LAYOUT_DIR)/logs/$(CLOCK_STAGE)_clocks_tight.log 2>&1; then \
	  echo "clock_report passed a skew limit of 0.01 ns and a reach of 1 um"; exit 1; \
	elif grep "FAIL core_clk skew" $(LAYOUT_DIR)/logs/$(CLOCK_STAGE)_clocks_tight.log \
	    && grep -m 1 "FAIL .* has a read register .* above 1.0 um" $(LAYOUT_DIR)/logs/$(CLOCK_STAGE)_clocks_tight.log; then \
	  echo "clock_report rejects a skew limit of 0.01 ns and a reach of 1 um, as it must"; \
	else \
	  tail -n 5 $(LAYOUT_DIR)/logs/$(CLOCK_STAGE)_clocks_tight.log; echo "clock_report failed otherwise on the tight limits"; exit 1; \
	fi

.PHONY: cts global_route clock_report

# DATAPATH RESET AT THE DECISION PINS
# The paths from the datapath reset's register through the decision pair
# registers' clears to the launch registers, which timing leaves out
# unless told, in each functional mode at each corner on sign-off's
# parasitics. The last run asks 2 ns more hold of the divided clock and
# must fail.
CLEAR_PATHS = CLEAR_STAGE=6_final CLEAR_SPEF_DIR=$(CLOCK_SPEF_DIR) $(PNR) $(PNR_FLAGS) flow/clear_paths.tcl

clear-paths-final: $(LAYOUT_DIR)/6_final.odb flow/clear_paths.tcl
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	@for mode in $(CLOCK_MODES); do for corner in slow fast; do \
	  name=6_final_clear_paths_$${mode}_$$corner; \
	  CLEAR_MODE=$$mode CLEAR_CORNER=$$corner $(CLEAR_PATHS) > $(LAYOUT_DIR)/logs/$$name.log 2>&1; \
	  status=$$?; cat $(LAYOUT_DIR)/reports/$$name.rpt 2>/dev/null; \
	  test $$status -eq 0 || { tail -n 5 $(LAYOUT_DIR)/logs/$$name.log; exit 1; }; \
	done; done
	@if CLEAR_MODE=func CLEAR_CORNER=fast CLEAR_HOLD_EXTRA=2.0 $(CLEAR_PATHS) \
	    > $(LAYOUT_DIR)/logs/6_final_clear_paths_planted.log 2>&1; then \
	  echo "clear-paths-final passed 2 ns more hold"; exit 1; \
	elif grep -q "FAIL hold slack" $(LAYOUT_DIR)/logs/6_final_clear_paths_planted.log; then \
	  echo "clear-paths-final rejects 2 ns more hold, as it must"; \
	else \
	  tail -n 5 $(LAYOUT_DIR)/logs/6_final_clear_paths_planted.log; echo "clear-paths-final failed otherwise on the planted hold"; exit 1; \
	fi

.PHONY: clear-paths-final

# DETAILED ROUTE
$(LAYOUT_DIR)/5_2_route.odb: $(call hashed,$(LAYOUT_DIR)/5_1_grt.odb flow/detail_route.tcl flow/common.tcl $(FUNC_SDC_FILES))
	$(call run_stage,detail_route,5_2_route)

route: $(LAYOUT_DIR)/5_2_route.odb

.PHONY: route

# ECO AND FINAL VIEWS
$(LAYOUT_DIR)/6_1_eco.odb: $(call hashed,$(LAYOUT_DIR)/5_2_route.odb flow/eco.tcl flow/eco_edits.tcl flow/common.tcl $(FUNC_SDC_FILES)) $(TOOL_SETTINGS)
	$(call run_stage,eco,6_1_eco)

$(LAYOUT_DIR)/6_2_eco_shift.odb: $(call hashed,$(LAYOUT_DIR)/6_1_eco.odb flow/eco_shift.tcl flow/common.tcl $(SHIFT_SDC_FILES))
	$(call run_stage,eco_shift,6_2_eco_shift)

# The router's antenna check passed an SRAM input that OpenROAD's check,
# which sign-off applies, finds over the ratio. OpenROAD checks the routed
# DEF, the nets that it names get diodes, and the result must pass its check.
ANTENNA_CHECK = $(OPENROAD) -exit -no_splash flow/antenna_check.tcl
$(LAYOUT_DIR)/6_3_antenna.odb: $(call hashed,$(LAYOUT_DIR)/6_2_eco_shift.odb flow/antenna_eco.tcl flow/antenna_check.tcl flow/common.tcl)
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	ANTENNA_DEF=$(LAYOUT_DIR)/6_2_eco_shift.def ANTENNA_REPORT=$(LAYOUT_DIR)/reports/6_2_antenna_check.rpt \
	  $(ANTENNA_CHECK) > $(LAYOUT_DIR)/logs/6_2_antenna_check.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/6_2_antenna_check.log; exit 1; }
	@grep '^antenna check:' $(LAYOUT_DIR)/logs/6_2_antenna_check.log
	$(call run_stage,antenna_eco,6_3_antenna)
	ANTENNA_DEF=$(LAYOUT_DIR)/6_3_antenna.def ANTENNA_REPORT=$(LAYOUT_DIR)/reports/6_3_antenna_check.rpt \
	  $(ANTENNA_CHECK) > $(LAYOUT_DIR)/logs/6_3_antenna_check.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/6_3_antenna_check.log; rm -f $@; exit 1; }
	@grep '^antenna check: 0 nets' $(LAYOUT_DIR)/logs/6_3_antenna_check.log \
	  || { grep '^antenna check' $(LAYOUT_DIR)/logs/6_3_antenna_check.log; rm -f $@; exit 1; }

$(LAYOUT_DIR)/6_final.odb: $(call hashed,$(LAYOUT_DIR)/6_3_antenna.odb flow/final.tcl flow/common.tcl)
	$(call run_stage,final,6_final)

$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v: $(LAYOUT_DIR)/6_final.odb

final: $(LAYOUT_DIR)/6_final.odb

.PHONY: final

# TIMING CALIBRATION
# The flow's own slack on the final database against sign-off's, on the
# endpoints within 1 ns of the worst at each corner. This sets the routed
# repair's margins and is not part of make signoff. Setup repair works against
# func150, whose setup binds, and in shift mode only hold
# is tabled: its setup stands 1.9 ns above that of func150.
CALIBRATION_SIGNOFF ?= $(SIGNOFF_OUT)/timing
timing-calibration: $(LAYOUT_DIR)/6_final.odb flow/timing_calibration.tcl flow/timing_calibration.py
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	@for mode in func150 shift; do \
	  CALIBRATION_STAGE=6_final CALIBRATION_SDC=constraints/$$mode/fusilier.sdc \
	    CALIBRATION_OUT=$(LAYOUT_DIR)/reports/6_final_endpoints_$$mode.tsv \
	    $(PNR) $(PNR_FLAGS) flow/timing_calibration.tcl > $(LAYOUT_DIR)/logs/timing_calibration_$$mode.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_DIR)/logs/timing_calibration_$$mode.log; exit 1; }; \
	  echo "== $$mode"; \
	  checks=$$([ $$mode = func150 ] && echo setup,hold || echo hold); \
	  python3 flow/timing_calibration.py --flow $(LAYOUT_DIR)/reports/6_final_endpoints_$$mode.tsv \
	    --signoff $(CALIBRATION_SIGNOFF)/$$mode --checks $$checks | tee $(LAYOUT_DIR)/reports/timing_calibration_$$mode.rpt || exit 1; \
	done

.PHONY: timing-calibration
