# GDS
GDS_PYTHON ?= python3
GDS_THREADS ?= 4
GDS_TOP ?= $(TOP)
FINAL_DEF ?= $(LAYOUT_DIR)/6_final.def
FINAL_GDS ?= $(LAYOUT_DIR)/6_final.gds
GDS_SCRATCH ?= $(LAYOUT_DIR)/gds
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
GDS_LIBRARIES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
  $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(PAD_BRIDGE_GDS) \
  $(patsubst $(SRAM_DIR)/lef/%.lef,$(SRAM_DIR)/gds/%.gds,$(filter $(SRAM_DIR)/lef/%,$(LAYOUT_LEFS)))
GDS_MERGE = $(GDS_PYTHON) flow/gds.py --top $(GDS_TOP) --tech $(PLATFORM_DIR)/sg13g2.lyt \
  --map $(PLATFORM_DIR)/sg13g2.map --seal-script $(KIT_KLAYOUT)/scripts/sealring.py \
  --threads $(GDS_THREADS) $(addprefix --gds ,$(GDS_LIBRARIES))

$(FINAL_GDS): $(call hashed,$(FINAL_DEF) flow/gds.py flow/gds_fill.py $(PAD_BRIDGE_GDS))
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	@start=$$(date +%s%N); \
	echo "flow/gds.py --def $(FINAL_DEF) --out $@ > $(LAYOUT_DIR)/logs/6_gds.log"; \
	$(GDS_MERGE) $(addprefix --lef ,$(LAYOUT_LEFS)) --def $(FINAL_DEF) --out $@ --work $(GDS_SCRATCH) \
	  > $(LAYOUT_DIR)/logs/6_gds.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/logs/6_gds.log; rm -f $@; exit 1; }; \
	echo "6_gds $$(( ($$(date +%s%N) - start) / 1000000 )) ms" >> $(LAYOUT_DIR)/reports/stage_times.txt
	cp $(GDS_SCRATCH)/fill.rpt $(LAYOUT_DIR)/reports/6_gds_density.rpt

gds: $(FINAL_GDS)

# GDS CHECKS
# The kit's density rules on the whole die, and its main and extra rules
# with the recommended ones on windows: the SW corner (seal ring, corner
# cell, bond pads, fill), a patch of the core at an SRAM's edge, the four
# bands between the pad ring and the core (core ring and pad stubs), and
# each side's pad row with its bond pads and seal ring, whole cells from
# the die edge to 5 um past the row's inner edge. The last run leaves out the
# technology LEF, whose vias then fail to stream, and must fail.
GDS_WINDOWS ?= 0,0,400,400 1000,1000,1150,1150 \
  150,300,2090,362 150,1879,2090,1940 300,362,360,1879 1880,362,1940,1879
GDS_PAD_ROWS ?= 5

check_gds: $(FINAL_GDS) flow/gds_check.py
	$(GDS_PYTHON) flow/gds_check.py --gds $(FINAL_GDS) --top $(GDS_TOP) --run-dir $(GDS_SCRATCH)/drc \
	  --threads $(GDS_THREADS) $(addprefix --window ,$(GDS_WINDOWS)) --pad-rows $(GDS_PAD_ROWS) \
	  | tee $(LAYOUT_DIR)/reports/6_gds_drc.rpt; \
	  exit $${PIPESTATUS[0]}
	@if $(GDS_MERGE) $(addprefix --lef ,$(filter-out %_tech.lef,$(LAYOUT_LEFS))) --def $(FINAL_DEF) \
	  --out $(GDS_SCRATCH)/no_tech_lef.gds --work $(GDS_SCRATCH)/no_tech_lef > $(GDS_SCRATCH)/no_tech_lef.log 2>&1; then \
	  echo "flow/gds.py streamed a DEF without the technology LEF"; exit 1; \
	elif grep -m 3 "ERROR: via" $(GDS_SCRATCH)/no_tech_lef.log; then \
	  echo "flow/gds.py rejects the vias that a missing LEF drops, as it must"; \
	else \
	  tail -n 5 $(GDS_SCRATCH)/no_tech_lef.log; echo "flow/gds.py failed otherwise without the technology LEF"; exit 1; \
	fi

.PHONY: gds check_gds
