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

eco-src: $(ECO_FILE_LIST)

eco-synth: $(ECO_SYNTH_NETLIST)

.PHONY: eco-src eco-synth
