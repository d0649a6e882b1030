# Release 1.1: a functional ECO on release 1.0's routed databases.
#
# rtl/, the testbench's SystemVerilog, sdc/ and flow/ stay as release 1.0 left
# them. The changes are patches in eco/patches/, applied to a copy of the
# sources in $(ECO_SRC); the patched tile is synthesized again as the
# reference of the change, and eco/tile_eco.tcl edits release 1.0's routed
# tile to match it.

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(ROOT)/eco/patches/*.patch))
ECO_SOURCES := $(sort $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/tb/*.sv $(ROOT)/tb/*/*.sv $(ROOT)/tb/*/*.py $(ROOT)/tb/cells/*.v))

# patched sources: a copy of rtl/ and tb/ with every patch applied
ECO_SRC_KEY := $(call content_key,$(ECO_SOURCES) $(ECO_PATCHES),)

.PHONY: eco-src
eco-src: $(ECO_BUILD)/stamps/src.$(ECO_SRC_KEY)

$(ECO_BUILD)/stamps/src.$(ECO_SRC_KEY):
	rm -rf $(ECO_SRC) $(ECO_BUILD)/stamps/src.*
	mkdir -p $(ECO_SRC) $(ECO_BUILD)/stamps
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$(basename $$patch)"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@
