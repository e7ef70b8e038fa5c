# STRICT ANTENNA DECK
# The kit's antenna deck takes any diffusion on a gate's finished net for its
# diode, also one that only a higher metal joins, and then holds the gate to
# the limit with a diode. The copy made here counts a layer's area unless the
# diode is joined by that layer, and holds every gate to the limit without a
# diode (Ant.b, 200). Each of the four edits must have taken exactly once, so
# that a changed deck cannot run unmodified.
ANTENNA_DIR ?= $(BUILD)/antenna
ANTENNA_GDS ?= $(FINAL_GDS)
ANTENNA_TOP ?= $(GDS_TOP)
ANTENNA_THREADS ?= 4
ANTENNA_ALLOWED ?= 220
ANTENNA_TIMEOUT ?= 3h
KIT_ANTENNA_DECKS := $(KIT_KLAYOUT)/drc/rule_decks
ANTENNA_DECK := $(ANTENNA_DIR)/strict.drc

antenna-deck:
	@mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_ANTENNA_DECKS)'|" $(KIT_ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DECK)
	@for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var}) / area' \
	  "script_dir = '$(KIT_ANTENNA_DECKS)'"; do \
	  count=$$(grep -cF "$$edit" $(ANTENNA_DECK)); \
	  test $$count -eq 1 || { echo "the deck copy holds this edit $$count times, not once: $$edit"; exit 1; }; \
	done
	@changed=$$(diff $(KIT_ANTENNA_DECKS)/antenna.drc $(ANTENNA_DECK) | grep -c '^>'); \
	test $$changed -eq 4 || { echo "the deck copy differs from the kit's in $$changed lines, not 4"; exit 1; }

# KLayout reads a relative report path from the layout's folder, and exits 0
# when it cannot write there, so the paths are absolute and the database is
# checked for.
antenna-strict: antenna-deck flow/antenna_report.py
	@test -f $(ANTENNA_GDS) || { echo "missing $(ANTENNA_GDS)"; exit 1; }
	rm -f $(ANTENNA_DIR)/antenna.lyrdb $(ANTENNA_DIR)/antenna.rpt
	@start=$$(date +%s); \
	echo "klayout -b -r $(ANTENNA_DECK) -rd input=$(ANTENNA_GDS) > $(ANTENNA_DIR)/antenna.log"; \
	timeout $(ANTENNA_TIMEOUT) klayout -b -r $(abspath $(ANTENNA_DECK)) -rd input=$(abspath $(ANTENNA_GDS)) \
	  -rd topcell=$(ANTENNA_TOP) -rd report=$(abspath $(ANTENNA_DIR)/antenna.lyrdb) -rd threads=$(ANTENNA_THREADS) \
	  > $(ANTENNA_DIR)/antenna.log 2>&1; \
	status=$$?; \
	echo "antenna deck exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 || { tail -n 5 $(ANTENNA_DIR)/antenna.log; exit 1; }
	python3 flow/antenna_report.py --report $(ANTENNA_DIR)/antenna.lyrdb --top $(ANTENNA_TOP) \
	  --allowed $(ANTENNA_ALLOWED) --out $(ANTENNA_DIR)/antenna.rpt

# IN THE BACKGROUND OF SIGN-OFF
# The deck runs for about half an hour, so sign-off starts it once the GDS
# exists and collects it after its last step. The status file is written by
# a rename, so that the collector never reads it half-written. A run that
# ends without one, or with another status than 0, fails.
ANTENNA_STATUS := $(ANTENNA_DIR)/status
ANTENNA_PID := $(ANTENNA_DIR)/pid

antenna-start:
	@mkdir -p $(ANTENNA_DIR)
	@if test -f $(ANTENNA_PID) && kill -0 $$(cat $(ANTENNA_PID)) 2> /dev/null; then \
	  echo "an antenna run is still going, process $$(cat $(ANTENNA_PID))"; exit 1; \
	fi
	@rm -f $(ANTENNA_STATUS) $(ANTENNA_STATUS).new $(ANTENNA_PID)
	@( $(MAKE) --no-print-directory -j1 antenna-strict > $(ANTENNA_DIR)/run.log 2>&1; \
	  echo $$? > $(ANTENNA_STATUS).new; mv $(ANTENNA_STATUS).new $(ANTENNA_STATUS) ) < /dev/null > /dev/null 2>&1 & \
	echo $$! > $(ANTENNA_PID); \
	echo "antenna deck started, process $$(cat $(ANTENNA_PID)), log $(ANTENNA_DIR)/run.log"

antenna-collect:
	@test -f $(ANTENNA_PID) || { echo "no antenna run was started"; exit 1; }
	@while test ! -f $(ANTENNA_STATUS) && kill -0 $$(cat $(ANTENNA_PID)) 2> /dev/null; do sleep 10; done
	@tail -n 20 $(ANTENNA_DIR)/run.log 2> /dev/null || echo "no log of the antenna run"
	@test -f $(ANTENNA_STATUS) || { echo "the antenna run ended without an exit status"; exit 1; }
	@status=$$(cat $(ANTENNA_STATUS)); test "$$status" = 0 || { echo "the antenna run exited with '$$status'"; exit 1; }

.PHONY: antenna-deck antenna-strict antenna-start antenna-collect
