# TIMING WITH FILL
# Sign-off extracts the DEF, which holds no fill. A copy of the final DEF
# carries the GDS's metal fill as wiring of VSS, so that the extractor counts
# every piece as a grounded plate, and sign-off's slack check times both
# copies, each in a folder that also holds the bridge cell's views, which
# sign-off reads from the layout's folder. The extractor ignores a DEF FILLS
# section, which is why the pieces go on a supply net. A grounded plate bounds the coupling of floating fill
# from above. A violation makes sign-off exit 1, so its exit is not taken
# here. The comparison passes when every setup and hold figure of the three modes
# is at least 0 at every corner, in both runs, and fails on a missing one.
FILL_TIMING_DIR ?= $(BUILD)/fill_timing
FILL_TIMING_DEF ?= $(FINAL_DEF)
FILL_TIMING_GDS ?= $(LAYOUT_DIR)/6_final.gds
FILL_TIMING_JOBS ?= 3
FILL_TIMING_FORM ?= ground
FILL_TIMING_PYTHON ?= python3
FILL_TIMING_SLACK = signoff run $(SIGNOFF_CONFIG) --only slack -j $(FILL_TIMING_JOBS)

fill-timing: flow/fill_timing.py
	@test -f $(FILL_TIMING_DEF) || { echo "missing $(FILL_TIMING_DEF)"; exit 1; }
	@test -f $(FILL_TIMING_GDS) || { echo "missing $(FILL_TIMING_GDS)"; exit 1; }
	rm -rf $(addprefix $(FILL_TIMING_DIR)/,bare filled slack_bare slack_filled carry.json fill_timing.rpt)
	mkdir -p $(FILL_TIMING_DIR)/bare $(FILL_TIMING_DIR)/filled
	cp $(FILL_TIMING_DEF) $(FILL_TIMING_DIR)/bare/6_final.def
	ln -s $(abspath $(FILL_TIMING_GDS)) $(FILL_TIMING_DIR)/bare/6_final.gds
	ln -s $(abspath $(FILL_TIMING_GDS)) $(FILL_TIMING_DIR)/filled/6_final.gds
	for copy in bare filled; do \
	  ln -s $(abspath $(PAD_BRIDGE_LEF)) $(abspath $(PAD_BRIDGE_GDS)) $(FILL_TIMING_DIR)/$$copy/ || exit 1; \
	done
	$(FILL_TIMING_PYTHON) flow/fill_timing.py carry --def $(FILL_TIMING_DEF) --gds $(FILL_TIMING_GDS) \
	  --out $(FILL_TIMING_DIR)/filled/6_final.def --report $(FILL_TIMING_DIR)/carry.json --form $(FILL_TIMING_FORM) \
	  > $(FILL_TIMING_DIR)/carry.log 2>&1 || { tail -n 12 $(FILL_TIMING_DIR)/carry.log; exit 1; }
	@tail -n 9 $(FILL_TIMING_DIR)/carry.log
	$(FILL_TIMING_SLACK) -D layout=$(FILL_TIMING_DIR)/bare --out $(FILL_TIMING_DIR)/slack_bare \
	  > $(FILL_TIMING_DIR)/slack_bare.log 2>&1 || tail -n 5 $(FILL_TIMING_DIR)/slack_bare.log
	$(FILL_TIMING_SLACK) -D layout=$(FILL_TIMING_DIR)/filled --out $(FILL_TIMING_DIR)/slack_filled \
	  > $(FILL_TIMING_DIR)/slack_filled.log 2>&1 || tail -n 5 $(FILL_TIMING_DIR)/slack_filled.log
	$(FILL_TIMING_PYTHON) flow/fill_timing.py compare --bare $(FILL_TIMING_DIR)/slack_bare \
	  --filled $(FILL_TIMING_DIR)/slack_filled --carry $(FILL_TIMING_DIR)/carry.json --out $(FILL_TIMING_DIR)/fill_timing.rpt

.PHONY: fill-timing
