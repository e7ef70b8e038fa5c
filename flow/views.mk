# HAND-OFF VIEWS
# The views are written from the final database, the GDS that sign-off read
# and the parasitics of sign-off's extraction.
VIEWS_DIR ?= $(BUILD)/views
VIEWS_LAYOUT ?= $(LAYOUT_DIR)
VIEWS_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
VIEWS_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_TOP ?= $(TOP)
VIEWS_PYTHON ?= $(or $(GDS_PYTHON),python3)
VIEWS_RUN = LAYOUT_DIR=$(VIEWS_LAYOUT) VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODEL_SDC=$(VIEWS_MODEL_SDC_DIR)/fusilier.sdc \
  $(PNR) $(PNR_FLAGS) flow/views.tcl

# The timing model's arcs do not depend on the bin. It is written from a
# copy of the func constraints without the board drivers. write_timing_model
# would count the driver's delay into every arc of the model, and the board
# or a top level that reads the model gives its own drive.
VIEWS_MODEL_SDC_DIR := $(VIEWS_DIR)/model_sdc

views: views-gds views-physical views-liberty views-spef views-sdc views-spares
	@ls -l $(VIEWS_DIR) | grep -v '^total\|^d'

views-gds: $(VIEWS_LAYOUT)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $(VIEWS_DIR)/$(VIEWS_TOP).gds
	@test -s $(VIEWS_DIR)/$(VIEWS_TOP).gds || { echo "empty GDS $<"; rm -f $(VIEWS_DIR)/$(VIEWS_TOP).gds; exit 1; }
	@$(VIEWS_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  tops = [cell.name for cell in layout.top_cells()]; print("GDS top cells:", " ".join(tops)); \
	  sys.exit(0 if tops == [sys.argv[2]] else "GDS top cell is not " + sys.argv[2])' \
	  $(VIEWS_DIR)/$(VIEWS_TOP).gds $(VIEWS_TOP) || { rm -f $(VIEWS_DIR)/$(VIEWS_TOP).gds; exit 1; }

views-physical: $(VIEWS_LAYOUT)/6_final.odb flow/views.tcl flow/common.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	VIEWS_STEP=physical $(VIEWS_RUN) > $(VIEWS_DIR)/logs/physical.log 2>&1 \
	  || { tail -n 20 $(VIEWS_DIR)/logs/physical.log; exit 1; }
	@grep -E '^(wrote|abstract|netlists)' $(VIEWS_DIR)/logs/physical.log

$(VIEWS_MODEL_SDC_DIR)/fusilier.sdc: $(FUNC_SDC_FILES)
	@rm -rf $(VIEWS_MODEL_SDC_DIR)
	@mkdir -p $(VIEWS_MODEL_SDC_DIR)
	cp $(wildcard constraints/func/*.sdc) $(VIEWS_MODEL_SDC_DIR)
	sed -i '/^[[:space:]]*set_driving_cell/d' $(VIEWS_MODEL_SDC_DIR)/*.sdc
	@! grep -n set_driving_cell $(VIEWS_MODEL_SDC_DIR)/*.sdc

# One corner a session: with several corners loaded, the fast model gets
# the slow corner's clock-to-output delays.
views-liberty: $(VIEWS_LAYOUT)/6_final.odb $(VIEWS_MODEL_SDC_DIR)/fusilier.sdc flow/views.tcl flow/common.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	@for corner in $(VIEWS_CORNERS); do \
	  test -s $(VIEWS_SPEF_DIR)/$$corner.spef || { echo "missing or empty $(VIEWS_SPEF_DIR)/$$corner.spef"; exit 1; }; \
	  echo "timing model, corner $$corner"; \
	  VIEWS_STEP=liberty VIEWS_CORNER=$$corner VIEWS_SPEF=$(VIEWS_SPEF_DIR)/$$corner.spef \
	    $(VIEWS_RUN) > $(VIEWS_DIR)/logs/liberty_$$corner.log 2>&1 \
	    || { tail -n 20 $(VIEWS_DIR)/logs/liberty_$$corner.log; exit 1; }; \
	  grep -E '^(wrote|timing model)' $(VIEWS_DIR)/logs/liberty_$$corner.log; \
	done

views-spef:
	@mkdir -p $(VIEWS_DIR)
	@for corner in $(VIEWS_CORNERS); do \
	  test -s $(VIEWS_SPEF_DIR)/$$corner.spef || { echo "missing or empty $(VIEWS_SPEF_DIR)/$$corner.spef"; exit 1; }; \
	  grep -m 1 -q '^\*DESIGN "$(VIEWS_TOP)"' $(VIEWS_SPEF_DIR)/$$corner.spef \
	    || { echo "$(VIEWS_SPEF_DIR)/$$corner.spef is not of $(VIEWS_TOP)"; exit 1; }; \
	  cp $(VIEWS_SPEF_DIR)/$$corner.spef $(VIEWS_DIR)/$(VIEWS_TOP)_$$corner.spef; \
	  test -s $(VIEWS_DIR)/$(VIEWS_TOP)_$$corner.spef || exit 1; \
	  echo "copied $(VIEWS_SPEF_DIR)/$$corner.spef"; \
	done

views-sdc: $(VIEWS_LAYOUT)/6_final.odb $(FUNC_SDC_FILES) $(SHIFT_SDC_FILES) flow/views.tcl flow/common.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	@for mode in func func150 shift; do \
	  VIEWS_STEP=sdc VIEWS_MODE=$$mode VIEWS_SDC=constraints/$$mode/fusilier.sdc \
	    $(VIEWS_RUN) > $(VIEWS_DIR)/logs/sdc_$$mode.log 2>&1 \
	    || { tail -n 20 $(VIEWS_DIR)/logs/sdc_$$mode.log; exit 1; }; \
	  grep -E '^(wrote|constraints)' $(VIEWS_DIR)/logs/sdc_$$mode.log; \
	done

# SPARE CELLS
# The list of spares and their tie cells is written from the final DEF. The
# second run holds a copy of the DEF in which the clock pin of one unused
# spare flop is cut from its tie cell, and must fail.
# After an ECO, the spares that it uses are listed in SPARES_USED, and the
# rules hold the others.
SPARES_USED ?=
SPARE_LIST = python3 flow/spare_list.py $(addprefix --lef ,$(filter %_stdcell.lef,$(LAYOUT_LEFS))) \
  --chains $(VIEWS_LAYOUT)/scan_chains.txt $(if $(SPARES_USED),--used $(SPARES_USED))

views-spares: $(VIEWS_LAYOUT)/6_final.def flow/spare_list.py
	@mkdir -p $(VIEWS_DIR)/logs
	$(SPARE_LIST) --def $< --out $(VIEWS_DIR)/spare_cells.txt
	@head -n 2 $(VIEWS_DIR)/spare_cells.txt
	@sed -E '0,/^ *- spare_\S+ .* \( spare_[0-9]+_[0-9]+_flop CLK \)/s/ \( spare_[0-9]+_[0-9]+_flop CLK \)//' $< \
	  > $(VIEWS_DIR)/logs/untied_flop.def
	@if $(SPARE_LIST) --def $(VIEWS_DIR)/logs/untied_flop.def > $(VIEWS_DIR)/logs/untied_flop.log 2>&1; then \
	  rm -f $(VIEWS_DIR)/logs/untied_flop.def; echo "spare_list.py passed a DEF with an untied spare flop"; exit 1; \
	elif grep -m 1 "FAIL spare_[0-9]*_[0-9]*_flop CLK is not tied" $(VIEWS_DIR)/logs/untied_flop.log; then \
	  rm -f $(VIEWS_DIR)/logs/untied_flop.def; echo "spare_list.py rejects a DEF with an untied spare flop, as it must"; \
	else \
	  rm -f $(VIEWS_DIR)/logs/untied_flop.def; tail -n 5 $(VIEWS_DIR)/logs/untied_flop.log; \
	  echo "spare_list.py failed otherwise on a DEF with an untied spare flop"; exit 1; \
	fi

.PHONY: views views-gds views-physical views-liberty views-spef views-sdc views-spares

# MODEL CHECK
# The model of each corner is read back beside the flat design and its arcs
# compared. Then planted copies are checked, and each must fail with its
# own line: a slow model whose spi_miso arcs name spi_cs_n in place of
# spi_sclk, the writer's slow model before its clock-to-output arcs were
# derated, a slow model that gives IOVDD the core voltage, an abstract
# without the spi_miso pin, the writer's abstract with its obstructions
# over the pins, an abstract with one Metal5 obstruction left out, and an
# abstract with a TopMetal2 obstruction over the spi_miso bond pad, and one
# with a TopMetal2 obstruction 3 um beside it, inside the 5 um that the
# spacing table asks beside a wide pin.
VIEWS_CHECK = LAYOUT_DIR=$(VIEWS_LAYOUT) VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODEL_SDC=$(VIEWS_MODEL_SDC_DIR)/fusilier.sdc \
  $(PNR) $(PNR_FLAGS) flow/views_check.tcl
VIEWS_SLOW := $(firstword $(VIEWS_CORNERS))
VIEWS_SLOW_LIBERTY := $(VIEWS_DIR)/$(VIEWS_TOP)_func_$(VIEWS_SLOW).lib

# Arguments: name of the run, model, abstract, line that the check must
# print, and what is wrong with the copy
define planted_check
	@if VIEWS_CORNER=$(VIEWS_SLOW) VIEWS_SPEF=$(VIEWS_DIR)/$(VIEWS_TOP)_$(VIEWS_SLOW).spef \
	     VIEWS_LIBERTY=$(2) VIEWS_LEF=$(3) $(VIEWS_CHECK) > $(VIEWS_DIR)/logs/check_$(1).log 2>&1; then \
	  echo "views-check passed $(strip $(5))"; exit 1; \
	elif grep "$(strip $(4))" $(VIEWS_DIR)/logs/check_$(1).log; then \
	  echo "views-check rejects $(strip $(5)), as it must"; \
	else \
	  tail -n 5 $(VIEWS_DIR)/logs/check_$(1).log; echo "views-check failed otherwise on $(strip $(5))"; exit 1; \
	fi
endef

# A corner that fails is noted and the target fails at the end, so that
# every corner and every planted copy is still checked.
views-check: flow/views_check.tcl flow/views.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	@rm -f $(VIEWS_DIR)/logs/check_failed
	@for corner in $(VIEWS_CORNERS); do \
	  VIEWS_CORNER=$$corner VIEWS_SPEF=$(VIEWS_DIR)/$(VIEWS_TOP)_$$corner.spef \
	    VIEWS_LIBERTY=$(VIEWS_DIR)/$(VIEWS_TOP)_func_$$corner.lib VIEWS_LEF=$(VIEWS_DIR)/$(VIEWS_TOP).lef \
	    $(VIEWS_CHECK) > $(VIEWS_DIR)/logs/check_$$corner.log 2>&1; \
	  status=$$?; sed -n '/^abstract: /,$$p' $(VIEWS_DIR)/logs/check_$$corner.log; \
	  test $$status -eq 0 || { tail -n 5 $(VIEWS_DIR)/logs/check_$$corner.log; echo $$corner >> $(VIEWS_DIR)/logs/check_failed; }; \
	done
	@sed '/pin("spi_miso")/,/pin("spi_mosi")/ s/related_pin : "spi_sclk"/related_pin : "spi_cs_n"/' \
	  $(VIEWS_SLOW_LIBERTY) > $(VIEWS_DIR)/logs/renamed_arc.lib
	$(call planted_check,renamed_arc,$(VIEWS_DIR)/logs/renamed_arc.lib,$(VIEWS_DIR)/$(VIEWS_TOP).lef,\
	  spi_miso .* MISSING,a model without the spi_sclk -> spi_miso arcs)
	$(call planted_check,underated_arcs,$(VIEWS_DIR)/logs/$(VIEWS_TOP)_func_$(VIEWS_SLOW)_writer.lib,$(VIEWS_DIR)/$(VIEWS_TOP).lef,\
	  FAIL 8 of 16 arcs differ from flat timing,a model whose clock-to-output arcs lack the derates)
	@sed 's/voltage_map("IOVDD", [0-9.]*)/voltage_map("IOVDD", 1.08)/' $(VIEWS_SLOW_LIBERTY) > $(VIEWS_DIR)/logs/core_iovdd.lib
	$(call planted_check,core_iovdd,$(VIEWS_DIR)/logs/core_iovdd.lib,$(VIEWS_DIR)/$(VIEWS_TOP).lef,\
	  FAIL voltage_map IOVDD 1.08 V,a model that gives IOVDD the core voltage)
	@sed '/^ *PIN spi_miso$$/,/^ *END spi_miso$$/d' $(VIEWS_DIR)/$(VIEWS_TOP).lef > $(VIEWS_DIR)/logs/missing_pin.lef
	$(call planted_check,missing_pin,$(VIEWS_SLOW_LIBERTY),$(VIEWS_DIR)/logs/missing_pin.lef,\
	  FAIL the abstract has no pin for 1 ports: spi_miso,an abstract without the spi_miso pin)
	$(call planted_check,covered_pins,$(VIEWS_SLOW_LIBERTY),$(VIEWS_DIR)/logs/$(VIEWS_TOP)_writer.lef,\
	  FAIL the obstructions cover the pins of,an abstract whose obstructions cover the pins)
	@sed '/^  OBS$$/,/^  END$$/ {/LAYER Metal5 ;/ {n;d}}' $(VIEWS_DIR)/$(VIEWS_TOP).lef > $(VIEWS_DIR)/logs/open_obstruction.lef
	$(call planted_check,open_obstruction,$(VIEWS_SLOW_LIBERTY),$(VIEWS_DIR)/logs/open_obstruction.lef,\
	  of occupied Metal5 outside the pins is not obstructed,an abstract with one Metal5 obstruction left out)
	@awk '/^  PIN spi_miso$$/,/^  END spi_miso$$/ {if (top) {rect = $$0; top = 0} if (/^ *LAYER TopMetal2 ;$$/) top = 1} \
	  {print} /^  OBS$$/ {obstructions = 1} obstructions && /LAYER TopMetal2 ;/ {print rect; obstructions = 0}' \
	  $(VIEWS_DIR)/$(VIEWS_TOP).lef > $(VIEWS_DIR)/logs/covered_pad.lef
	$(call planted_check,covered_pad,$(VIEWS_SLOW_LIBERTY),$(VIEWS_DIR)/logs/covered_pad.lef,\
	  FAIL the obstructions cover the top-metal bond-pad pins of 1 ports: spi_miso,an abstract with a TopMetal2 obstruction over the spi_miso bond pad)
	@awk '/^  PIN spi_miso$$/,/^  END spi_miso$$/ {if (top && $$1 == "RECT") {rect = sprintf("        RECT  %.3f %s %.3f %s ;", $$4 + 3, $$3, $$4 + 4, $$5); top = 0} \
	  if (/^ *LAYER TopMetal2 ;$$/) top = 1} \
	  {print} /^  OBS$$/ {obstructions = 1} obstructions && /LAYER TopMetal2 ;/ {print rect; obstructions = 0}' \
	  $(VIEWS_DIR)/$(VIEWS_TOP).lef > $(VIEWS_DIR)/logs/crowded_pad.lef
	$(call planted_check,crowded_pad,$(VIEWS_SLOW_LIBERTY),$(VIEWS_DIR)/logs/crowded_pad.lef,\
	  FAIL the obstructions come within the required spacing of the top-metal bond-pad pins of 1 ports: spi_miso,\
	  an abstract with a TopMetal2 obstruction 3 um beside the spi_miso bond pad)
	@if test -e $(VIEWS_DIR)/logs/check_failed; then \
	  echo "views-check failed at corners: $$(cat $(VIEWS_DIR)/logs/check_failed | tr '\n' ' ')"; exit 1; \
	fi

.PHONY: views-check

# PAD MAP
# The map is written from the final DEF into the views as CSV, and the
# document is compared with a fresh copy. The second run holds a copy of
# the DEF without its first input pad, and must fail.
PAD_COUNT ?= 80
# The map names the base's final layout as its source for both levels.
PAD_MAP_DEF_NAME ?= build/layout/6_final.def
PAD_MAP = python3 flow/pad_map.py $(addprefix --lef ,$(filter %_io.lef %/bondpad_70x70.lef,$(LAYOUT_LEFS))) \
  --pads $(PAD_COUNT) --def-name $(PAD_MAP_DEF_NAME)

pad-map: $(VIEWS_LAYOUT)/6_final.def flow/pad_map.py
	@mkdir -p $(VIEWS_DIR)/logs
	$(PAD_MAP) --def $< --csv $(VIEWS_DIR)/pad_map.csv --rst $(VIEWS_DIR)/pad_map.rst
	@test -s $(VIEWS_DIR)/pad_map.csv
	@diff -u doc/pad_map.rst $(VIEWS_DIR)/pad_map.rst > $(VIEWS_DIR)/logs/pad_map.diff \
	  || { head -n 20 $(VIEWS_DIR)/logs/pad_map.diff; echo "doc/pad_map.rst differs from the layout: make doc/pad_map.rst"; exit 1; }
	@echo "doc/pad_map.rst matches $<"
	@sed '0,/^ *- \S* sg13g2_IOPadIn /{//d}' $< > $(VIEWS_DIR)/logs/missing_pad.def
	@if $(PAD_MAP) --def $(VIEWS_DIR)/logs/missing_pad.def > $(VIEWS_DIR)/logs/missing_pad.log 2>&1; then \
	  rm -f $(VIEWS_DIR)/logs/missing_pad.def; echo "pad_map.py passed a DEF with a pad missing"; exit 1; \
	elif grep "FAIL $$(($(PAD_COUNT) - 1)) signal and supply pads" $(VIEWS_DIR)/logs/missing_pad.log; then \
	  rm -f $(VIEWS_DIR)/logs/missing_pad.def; echo "pad_map.py rejects a DEF with a pad missing, as it must"; \
	else \
	  rm -f $(VIEWS_DIR)/logs/missing_pad.def; tail -n 5 $(VIEWS_DIR)/logs/missing_pad.log; \
	  echo "pad_map.py failed otherwise on a DEF with a pad missing"; exit 1; \
	fi

doc/pad_map.rst: $(VIEWS_LAYOUT)/6_final.def flow/pad_map.py
	$(PAD_MAP) --def $< --rst $@

.PHONY: pad-map
