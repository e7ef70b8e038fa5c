# SPARE MAP CHECK
# eco/map_spares.py maps the register cones that a patched netlist changes
# onto the layout's spare cells, and eco/apply.tcl makes those connections
# on the final database. Both serve a later metal-only change. On the
# layout's own synthesized netlist no cone changes, and the map must stop.
ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

eco-map-check: eco/map_spares.py eco/netlist.py $(FINAL_NETLIST) $(FINAL_DEF) $(SYNTH_NETLIST)
	@mkdir -p $(ECO_DIR)/map_check
	@if python3 eco/map_spares.py --netlist $(FINAL_NETLIST) --def $(FINAL_DEF) --chains $(LAYOUT_DIR)/scan_chains.txt \
	    --synth $(SYNTH_NETLIST) --liberty $(ECO_LIBERTY) --out $(ECO_DIR)/map_check > $(ECO_DIR)/map_check/map.log 2>&1; then \
	  echo "map_spares.py mapped the layout's own netlist as a patch"; exit 1; \
	elif grep -m 1 "FAIL eco map: the patch changes registers \[\] and adds \[\]" $(ECO_DIR)/map_check/map.log; then \
	  echo "map_spares.py stops on a netlist without a patch, as it must"; \
	else \
	  tail -n 3 $(ECO_DIR)/map_check/map.log; echo "map_spares.py failed otherwise on the layout's netlist"; exit 1; \
	fi

.PHONY: eco-map-check
