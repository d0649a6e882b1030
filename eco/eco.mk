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

# patched sources: a copy of rtl/ and tb/ with every patch applied. The
# layout's stages follow the RTL and its patch alone, so that a change of the
# testbench redoes none of them.
ECO_SRC_KEY := $(call content_key,$(ECO_SOURCES) $(ECO_PATCHES),)
ECO_RTL_KEY := $(call content_key,$(wildcard $(ROOT)/rtl/*.sv) $(ROOT)/eco/patches/rtl.patch,)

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

# reference of the change: the patched tile, synthesized as release 1.0's was
ECO_TILE := $(ECO_BUILD)/tile
ECO_TILE_RTL := $(patsubst $(ROOT)/rtl/%,$(ECO_SRC)/rtl/%,$(TILE_RTL))
ECO_TILE_SYNTH_KEY := $(call content_key,$(TILE_SDC) $(SYNTH_SCRIPT),$(ECO_RTL_KEY) $(SYNTH_DONT_USE))
ECO_TILE_NETLIST := $(ECO_TILE)/synth/1_2_yosys.v

.PHONY: eco-tile-synth
eco-tile-synth: $(ECO_TILE)/stamps/synth.$(ECO_TILE_SYNTH_KEY)

$(ECO_TILE)/stamps/synth.$(ECO_TILE_SYNTH_KEY): | $(ECO_BUILD)/stamps/src.$(ECO_SRC_KEY)
	rm -rf $(ECO_TILE)/stamps $(ECO_TILE)/synth
	mkdir -p $(ECO_TILE)/stamps $(ECO_TILE)/synth/reports
	SYNTH_TOP=rtr_tile SYNTH_RTL='$(ECO_TILE_RTL)' SYNTH_INCLUDE=$(ECO_SRC)/rtl \
	SYNTH_LIBS='$(call kit_libs,SS)' SYNTH_LEFS='$(KIT_LEFS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_SDC=$(TILE_SDC) SYNTH_STAGES=$(ECO_TILE)/synth/synth_stages SYNTH_REPORTS=$(ECO_TILE)/synth/reports \
	SYNTH_NETLIST=$(ECO_TILE_NETLIST) SYNTH_BLACKBOXES= NUM_CORES=$(NUM_CORES) \
	$(SYNTH_RUN) > $(ECO_TILE)/synth/synth.log 2>&1 || (tail -20 $(ECO_TILE)/synth/synth.log; exit 1)
	touch $@

# An ECO stage runs in the flow's environment as the variant "eco" of its
# level, from a copy of release 1.0's final database, and leaves 6_1_fill.odb
# there; the flow's own final report and GDS merge then give 6_final.* of the
# variant. $(1) ECO folder, $(2) release 1.0's results, $(3) results,
# $(4) logs, $(5) reports, $(6) the flow's make command, $(7) the script
define eco_stage
	rm -f $(1)/stamps/final.* $(1)/stamps/abstract.*
	rm -rf $(3) $(4) $(5)
	mkdir -p $(1)/stamps $(3) $(4) $(5)
	cp $(2)/6_final.odb $(3)/6_0_start.odb
	cp $(2)/6_final.sdc $(3)/6_0_start.sdc
	cp $(2)/5_route.sdc $(3)/5_route.sdc
	$(6) RUN_SCRIPT=$(ROOT)/eco/$(7) RUN_LOG_NAME_STEM=6_0_eco run
	test -s $(3)/6_1_fill.odb
	$(6) do-6_final.sdc do-6_report
	$(6) do-gds
	touch $@
endef

# the tile's ECO
ECO_TILE_RESULTS := $(TILE_DIR)/results/asap7/rtr_tile/eco
ECO_TILE_LOGS := $(TILE_DIR)/logs/asap7/rtr_tile/eco
ECO_TILE_REPORTS := $(TILE_DIR)/reports/asap7/rtr_tile/eco
ECO_TILE_KEY := $(call content_key,$(ROOT)/eco/tile_eco.tcl $(ROOT)/eco/eco_procs.tcl,$(ECO_RTL_KEY) $(TILE_FINAL_KEY))
eco_tile_orfs = $(call orfs,tile) FLOW_VARIANT=eco

.PHONY: eco-tile
eco-tile: $(ECO_TILE)/stamps/final.$(ECO_TILE_KEY) $(ECO_TILE)/stamps/synth.$(ECO_TILE_SYNTH_KEY)

$(ECO_TILE)/stamps/final.$(ECO_TILE_KEY): $(TILE_DIR)/stamps/final.$(TILE_FINAL_KEY)
	$(call eco_stage,$(ECO_TILE),$(TILE_RESULTS),$(ECO_TILE_RESULTS),$(ECO_TILE_LOGS),$(ECO_TILE_REPORTS),$(eco_tile_orfs),tile_eco.tcl)

# views of one level at each corner, one session each as in release 1.0
# $(1) top, $(2) results, $(3) views folder, $(4) logs, $(5) the tile's views
# without their corner, for the row
define eco_views
	rm -rf $(3)
	mkdir -p $(3)
	grep -v set_driving_cell $(2)/6_final.sdc > $(3)/$(1)_views.sdc
	for corner in SS:ss TT:tt FF:ff; do \
	  ABSTRACT_DB=$(2)/6_final.odb ABSTRACT_SDC=$(3)/$(1)_views.sdc ABSTRACT_SPEF=$(2)/6_final.spef \
	  ABSTRACT_LIBS="$$(for vt in LVT RVT SLVT; do ls $(KIT_LIB_DIR)/asap7sc7p5t_*_$${vt}_$${corner%:*}_nldm_*.lib* | grep -v FAKE; done) $(if $(5),$(5)_$${corner#*:}.lib)" \
	  ABSTRACT_CORNER=$${corner#*:} ABSTRACT_DIR=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) $(ROOT)/flow/scripts/abstract.tcl > $(4)/abstract_$${corner#*:}.log 2>&1 || \
	    { tail -5 $(4)/abstract_$${corner#*:}.log; exit 1; }; \
	done
endef

# views of the ECO'd tile for the row
ECO_TILE_ABSTRACT := $(ECO_TILE)/abstract
ECO_TILE_LEF := $(ECO_TILE_ABSTRACT)/rtr_tile.lef
ECO_TILE_LIB_SS := $(ECO_TILE_ABSTRACT)/rtr_tile_ss.lib
ECO_TILE_ABSTRACT_KEY := $(call content_key,$(ROOT)/flow/scripts/abstract.tcl,$(ECO_TILE_KEY))

.PHONY: eco-tile-abstract
eco-tile-abstract: $(ECO_TILE)/stamps/abstract.$(ECO_TILE_ABSTRACT_KEY)

$(ECO_TILE)/stamps/abstract.$(ECO_TILE_ABSTRACT_KEY): $(ECO_TILE)/stamps/final.$(ECO_TILE_KEY)
	rm -f $(ECO_TILE)/stamps/abstract.*
	$(call eco_views,rtr_tile,$(ECO_TILE_RESULTS),$(ECO_TILE_ABSTRACT),$(ECO_TILE_LOGS))
	touch $@

# The row is synthesized again from the patched sources as the reference of
# its change, and eco/row_eco.tcl edits release 1.0's routed row to match it,
# with the ECO'd tile's views and GDS in place of release 1.0's.
ECO_ROW := $(ECO_BUILD)/row
ECO_ROW_RTL := $(patsubst $(ROOT)/rtl/%,$(ECO_SRC)/rtl/%,$(ROW_RTL))
ECO_ROW_SYNTH_KEY := $(call content_key,$(ROW_SDC) $(SYNTH_SCRIPT),$(ECO_RTL_KEY) $(SYNTH_DONT_USE) $(ECO_TILE_ABSTRACT_KEY))
ECO_ROW_NETLIST := $(ECO_ROW)/synth/1_2_yosys.v

.PHONY: eco-row-synth
eco-row-synth: $(ECO_ROW)/stamps/synth.$(ECO_ROW_SYNTH_KEY)

$(ECO_ROW)/stamps/synth.$(ECO_ROW_SYNTH_KEY): $(ECO_TILE)/stamps/abstract.$(ECO_TILE_ABSTRACT_KEY) | $(ECO_BUILD)/stamps/src.$(ECO_SRC_KEY)
	rm -rf $(ECO_ROW)/stamps/synth.* $(ECO_ROW)/synth
	mkdir -p $(ECO_ROW)/stamps $(ECO_ROW)/synth/reports
	SYNTH_TOP=rtr_row SYNTH_RTL='$(ECO_ROW_RTL)' SYNTH_INCLUDE=$(ECO_SRC)/rtl \
	SYNTH_LIBS='$(call kit_libs,SS) $(ECO_TILE_LIB_SS)' SYNTH_LEFS='$(KIT_LEFS) $(ECO_TILE_LEF)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_BLACKBOXES=rtr_tile \
	SYNTH_SDC=$(ROW_SDC) SYNTH_STAGES=$(ECO_ROW)/synth/synth_stages SYNTH_REPORTS=$(ECO_ROW)/synth/reports \
	SYNTH_NETLIST=$(ECO_ROW_NETLIST) NUM_CORES=$(NUM_CORES) \
	$(SYNTH_RUN) > $(ECO_ROW)/synth/synth.log 2>&1 || (tail -20 $(ECO_ROW)/synth/synth.log; exit 1)
	touch $@

ECO_ROW_RESULTS := $(ROW_DIR)/results/asap7/rtr_row/eco
ECO_ROW_LOGS := $(ROW_DIR)/logs/asap7/rtr_row/eco
ECO_ROW_REPORTS := $(ROW_DIR)/reports/asap7/rtr_row/eco
ECO_ROW_KEY := $(call content_key,$(ROOT)/eco/row_eco.tcl $(ROOT)/eco/eco_procs.tcl,$(ECO_RTL_KEY) $(ECO_TILE_ABSTRACT_KEY) $(ROW_FINAL_KEY))
eco_row_orfs = $(call orfs,row) FLOW_VARIANT=eco TILE_LEF=$(ECO_TILE_LEF) TILE_LIB_SS=$(ECO_TILE_LIB_SS) \
  TILE_GDS=$(ECO_TILE_RESULTS)/6_final.gds

.PHONY: eco-row
eco-row: $(ECO_ROW)/stamps/final.$(ECO_ROW_KEY) $(ECO_ROW)/stamps/synth.$(ECO_ROW_SYNTH_KEY)

$(ECO_ROW)/stamps/final.$(ECO_ROW_KEY): $(ROW_DIR)/stamps/final.$(ROW_FINAL_KEY) $(ECO_TILE)/stamps/abstract.$(ECO_TILE_ABSTRACT_KEY)
	$(call eco_stage,$(ECO_ROW),$(ROW_RESULTS),$(ECO_ROW_RESULTS),$(ECO_ROW_LOGS),$(ECO_ROW_REPORTS),$(eco_row_orfs),row_eco.tcl)

# equivalence of the ECO'd netlists with the patched RTL
ECOTILE_NETLIST = $(ECO_TILE_RESULTS)/6_final.v
ECOTILE_RESULTS = $(ECO_TILE)/synth
ECOROW_NETLIST = $(ECO_ROW_RESULTS)/6_final.v
ECOROW_RESULTS = $(ECO_ROW)/synth

.PHONY: eco-equiv-tile eco-equiv-row
eco-equiv-tile eco-equiv-row: EQUIV_BUILD = $(realpath $(BUILD))/eco/equiv

eco-equiv-tile: $(ECO_TILE)/stamps/final.$(ECO_TILE_KEY)
	$(call equiv_run,ECOTILE,rtr_tile,$(ECO_TILE_RTL),,clk ring_clk,scan_en)

eco-equiv-row: $(ECO_ROW)/stamps/final.$(ECO_ROW_KEY) $(ECO_ROW)/stamps/synth.$(ECO_ROW_SYNTH_KEY)
	$(call equiv_run,ECOROW,rtr_row,$(ECO_ROW_RTL),rtr_tile,clk ring_clk scan_clk,scan_en test_mode)

# release 1.0 rebuilt exactly: its netlists and DEFs against the committed digests
.PHONY: release-1.0-check
release-1.0-check:
	python3 $(ROOT)/eco/release_digests.py --build $(BUILD) --digests $(ROOT)/eco/release-1.0.sha256

# the row's own views, from its database timed with the ECO'd tile's views
ECO_ROW_ABSTRACT := $(ECO_ROW)/abstract
ECO_ROW_ABSTRACT_KEY := $(call content_key,$(ROOT)/flow/scripts/abstract.tcl,$(ECO_ROW_KEY))

.PHONY: eco-row-abstract
eco-row-abstract: $(ECO_ROW)/stamps/abstract.$(ECO_ROW_ABSTRACT_KEY)

$(ECO_ROW)/stamps/abstract.$(ECO_ROW_ABSTRACT_KEY): $(ECO_ROW)/stamps/final.$(ECO_ROW_KEY)
	rm -f $(ECO_ROW)/stamps/abstract.*
	$(call eco_views,rtr_row,$(ECO_ROW_RESULTS),$(ECO_ROW_ABSTRACT),$(ECO_ROW_LOGS),$(ECO_TILE_ABSTRACT)/rtr_tile)
	touch $@

# hand-off constraints of the ECO'd layouts, resolved as release 1.0's were
ECO_TILE_HANDOFF_SDC := $(ECO_TILE)/handoff_sdc
ECO_TILE_SDC_KEY := $(call content_key,$(wildcard $(ROOT)/sdc/rtr_tile_*.sdc) $(ROOT)/flow/scripts/handoff_sdc.tcl,$(ECO_TILE_KEY))
$(ECO_TILE)/stamps/sdc.$(ECO_TILE_SDC_KEY): $(ECO_TILE)/stamps/final.$(ECO_TILE_KEY)
	rm -f $(ECO_TILE)/stamps/sdc.*
	$(call resolve_sdc,rtr_tile,$(ECO_TILE_RESULTS),$(ECO_TILE_HANDOFF_SDC))
	touch $@

ECO_ROW_HANDOFF_SDC := $(ECO_ROW)/handoff_sdc
ECO_ROW_SDC_KEY := $(call content_key,$(wildcard $(ROOT)/sdc/rtr_row_*.sdc) $(ROOT)/flow/scripts/handoff_sdc.tcl,$(ECO_ROW_KEY))
$(ECO_ROW)/stamps/sdc.$(ECO_ROW_SDC_KEY): $(ECO_ROW)/stamps/final.$(ECO_ROW_KEY)
	rm -f $(ECO_ROW)/stamps/sdc.*
	$(call resolve_sdc,rtr_row,$(ECO_ROW_RESULTS),$(ECO_ROW_HANDOFF_SDC),$(ECO_TILE_LEF),$(ECO_TILE_ABSTRACT)/rtr_tile)
	touch $@

# make handoff gives release 1.1's views, by the flow's own hand-off recipe
# pointed at the ECO'd layouts; make handoff-1.0 gives release 1.0's in
# build/handoff-1.0. The variables are private, so that stages which the
# hand-off needs are still built from their own folders.
HANDOFF_RELEASE ?= 1.1
ifeq ($(HANDOFF_RELEASE),1.1)
handoff: $(ECO_TILE)/stamps/abstract.$(ECO_TILE_ABSTRACT_KEY) $(ECO_ROW)/stamps/abstract.$(ECO_ROW_ABSTRACT_KEY) \
	  $(ECO_TILE)/stamps/sdc.$(ECO_TILE_SDC_KEY) $(ECO_ROW)/stamps/sdc.$(ECO_ROW_SDC_KEY)
handoff: private TILE_RESULTS = $(ECO_TILE_RESULTS)
handoff: private TILE_ABSTRACT = $(ECO_TILE_ABSTRACT)
handoff: private TILE_HANDOFF_SDC = $(ECO_TILE_HANDOFF_SDC)
handoff: private ROW_RESULTS = $(ECO_ROW_RESULTS)
handoff: private ROW_ABSTRACT = $(ECO_ROW_ABSTRACT)
handoff: private ROW_HANDOFF_SDC = $(ECO_ROW_HANDOFF_SDC)
endif

.PHONY: handoff-1.0
handoff-1.0:
	$(MAKE) --no-print-directory handoff HANDOFF_RELEASE=1.0 HANDOFF=$(BUILD)/handoff-1.0 \
	  HANDOFF_CHECKS=$(FLOW_BUILD)/handoff_checks-1.0

# the patched testbench: random-start sweep and four-state reset check
-include $(ROOT)/eco/bench.mk
