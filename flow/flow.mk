# Layout of the tile and the row with OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_BUILD := $(BUILD)/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LAYOUT_VIEWER ?= openroad

# kit views, LVT first so that flops and clock buffers are LVT
kit_libs = $(foreach vt,LVT RVT SLVT,$(filter-out %FAKE.lib,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib*)))
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Every flop must have a scan twin: DFFHQx4 and the negative-edge and
# asynchronous flops have none, and scan flops and clock gates come only from
# the layout's swap and the RTL's own gates. Flops are held to LVT, which
# synthesis would otherwise trade for RVT to save leakage.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* \
	DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQ* DFFLQ* DFFASRHQN* SDFL* DHL* DLL* \
	SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL

# A stage is redone when the content of its inputs changes, since build/
# outlives checkouts and file dates say nothing there.
content_key = $(firstword $(shell (cat $(sort $(1)) 2>&1; printf '%s\n' '$(2)') | sha256sum))

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
	FLOW_ROOT=$(ROOT) FLOW_BUILD=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES) \
	OPENROAD_EXE=$(PNR_EXE) DONT_USE_CELLS='$(PNR_DONT_USE)'

layout_image = QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(KIT_LEFS) $(2)' IMAGE_DEF=$(1) IMAGE_DETAIL='$(3)' \
	IMAGE_PNG=$(basename $(1)).png $(LAYOUT_VIEWER) -no_init -exit $(ROOT)/flow/scripts/image.tcl

# scripts that only read a layout stay out of the stages' keys
FLOW_SCRIPTS := $(filter-out %/image.tcl %/unit_image.tcl %/netlist.tcl %/handoff_sdc.tcl,$(wildcard $(ROOT)/flow/scripts/*.tcl))

# tile
TILE_DIR := $(FLOW_BUILD)/tile
TILE_RESULTS := $(TILE_DIR)/results/asap7/rtr_tile/base
TILE_LOGS := $(TILE_DIR)/logs/asap7/rtr_tile/base
TILE_REPORTS := $(TILE_DIR)/reports/asap7/rtr_tile/base
TILE_SDC ?= $(ROOT)/sdc/rtr_tile_func.sdc
TILE_ROW_ONLY := rtr_pkg.sv rtr_row.sv ring_master.sv express_stage.sv congestion_summary.sv clock_mux.sv
TILE_RTL := $(ROOT)/rtl/rtr_pkg.sv $(filter-out $(addprefix $(ROOT)/rtl/,$(TILE_ROW_ONLY)),$(sort $(wildcard $(ROOT)/rtl/*.sv)))

TILE_SYNTH_KEY := $(call content_key,$(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT),$(SYNTH_DONT_USE))
TILE_FLOORPLAN_KEY := $(call content_key,$(ROOT)/flow/tile/config.mk $(wildcard $(ROOT)/flow/tile/*.tcl) $(FLOW_SCRIPTS),$(TILE_SYNTH_KEY) $(PNR_DONT_USE))
TILE_PLACE_KEY := $(call content_key,$(ROOT)/flow/tile/config.mk,$(TILE_FLOORPLAN_KEY))
TILE_CTS_KEY := $(call content_key,$(ROOT)/flow/tile/config.mk,$(TILE_PLACE_KEY))
TILE_ROUTE_KEY := $(call content_key,$(ROOT)/flow/tile/config.mk,$(TILE_CTS_KEY))
TILE_FINAL_KEY := $(call content_key,$(ROOT)/flow/tile/config.mk,$(TILE_ROUTE_KEY))
TILE_ABSTRACT_KEY := $(call content_key,$(ROOT)/flow/scripts/abstract.tcl,$(TILE_FINAL_KEY))

TILE_ABSTRACT := $(TILE_DIR)/abstract
TILE_LEF := $(TILE_ABSTRACT)/rtr_tile.lef
TILE_LIB_SS := $(TILE_ABSTRACT)/rtr_tile_ss.lib

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-abstract
tile-synth: $(TILE_DIR)/stamps/synth.$(TILE_SYNTH_KEY)
tile-floorplan: $(TILE_DIR)/stamps/floorplan.$(TILE_FLOORPLAN_KEY)
tile-place: $(TILE_DIR)/stamps/place.$(TILE_PLACE_KEY)
tile-abstract: $(TILE_DIR)/stamps/abstract.$(TILE_ABSTRACT_KEY)

$(TILE_DIR)/stamps/synth.$(TILE_SYNTH_KEY):
	rm -f $(TILE_DIR)/stamps/*
	mkdir -p $(TILE_DIR)/stamps $(TILE_RESULTS) $(TILE_LOGS) $(TILE_REPORTS)
	SYNTH_TOP=rtr_tile SYNTH_RTL='$(TILE_RTL)' SYNTH_INCLUDE=$(ROOT)/rtl \
	SYNTH_LIBS='$(call kit_libs,SS)' SYNTH_LEFS='$(KIT_LEFS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_SDC=$(TILE_SDC) SYNTH_STAGES=$(TILE_RESULTS)/synth_stages SYNTH_REPORTS=$(TILE_REPORTS) \
	SYNTH_NETLIST=$(TILE_RESULTS)/1_2_yosys.v SYNTH_BLACKBOXES= NUM_CORES=$(NUM_CORES) \
	$(SYNTH_RUN) 2>&1 | tee $(TILE_LOGS)/1_2_synth.log; test $${PIPESTATUS[0]} -eq 0
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(call orfs,tile) do-1_synth
	touch $@

$(TILE_DIR)/stamps/floorplan.$(TILE_FLOORPLAN_KEY): $(TILE_DIR)/stamps/synth.$(TILE_SYNTH_KEY)
	rm -f $(TILE_DIR)/stamps/floorplan.* $(TILE_DIR)/stamps/place.* $(TILE_DIR)/stamps/abstract.*
	$(call orfs,tile) do-floorplan
	$(call layout_image,$(TILE_RESULTS)/2_floorplan.def)
	touch $@

$(TILE_DIR)/stamps/place.$(TILE_PLACE_KEY): $(TILE_DIR)/stamps/floorplan.$(TILE_FLOORPLAN_KEY)
	rm -f $(TILE_DIR)/stamps/place.* $(TILE_DIR)/stamps/abstract.*
	$(call orfs,tile) do-place
	$(call layout_image,$(TILE_RESULTS)/3_place.def)
	touch $@

# Views for the row come from the tile's latest database, one session for each
# corner, so that each view keeps its own corner's clock-to-output. A view
# from before the clock tree gives the clock pin the load of every register.
TILE_ABSTRACT_SOURCE ?= 6_final
$(TILE_DIR)/stamps/abstract.$(TILE_ABSTRACT_KEY): $(TILE_DIR)/stamps/final.$(TILE_FINAL_KEY)
	rm -f $(TILE_DIR)/stamps/abstract.*
	mkdir -p $(TILE_ABSTRACT)
	grep -v set_driving_cell $(TILE_RESULTS)/$(TILE_ABSTRACT_SOURCE).sdc > $(TILE_ABSTRACT)/rtr_tile_views.sdc
	for corner in SS:ss TT:tt FF:ff; do \
	  ABSTRACT_DB=$(TILE_RESULTS)/$(TILE_ABSTRACT_SOURCE).odb ABSTRACT_SDC=$(TILE_ABSTRACT)/rtr_tile_views.sdc \
	  ABSTRACT_SPEF=$$(ls $(TILE_RESULTS)/$(TILE_ABSTRACT_SOURCE).spef 2>/dev/null) \
	  ABSTRACT_LIBS="$$(for vt in LVT RVT SLVT; do ls $(KIT_LIB_DIR)/asap7sc7p5t_*_$${vt}_$${corner%:*}_nldm_*.lib* | grep -v FAKE; done)" \
	  ABSTRACT_CORNER=$${corner#*:} ABSTRACT_DIR=$(TILE_ABSTRACT) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) $(ROOT)/flow/scripts/abstract.tcl 2>&1 | tee $(TILE_LOGS)/abstract_$${corner#*:}.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
	touch $@

# Later stages run as far as they go. The flow's own targets are not used,
# since they would rebuild the netlist from the synthesis results' dates.
tile-cts: $(TILE_DIR)/stamps/cts.$(TILE_CTS_KEY)
tile-route: $(TILE_DIR)/stamps/route.$(TILE_ROUTE_KEY)
tile-final: $(TILE_DIR)/stamps/final.$(TILE_FINAL_KEY)

$(TILE_DIR)/stamps/cts.$(TILE_CTS_KEY): $(TILE_DIR)/stamps/place.$(TILE_PLACE_KEY)
	rm -f $(TILE_DIR)/stamps/cts.* $(TILE_DIR)/stamps/route.* $(TILE_DIR)/stamps/final.*
	$(call orfs,tile) do-cts
	touch $@

$(TILE_DIR)/stamps/route.$(TILE_ROUTE_KEY): $(TILE_DIR)/stamps/cts.$(TILE_CTS_KEY)
	rm -f $(TILE_DIR)/stamps/route.* $(TILE_DIR)/stamps/final.*
	$(call orfs,tile) do-route
	touch $@

# The flow's final stage stops at the DEF, so the GDS merge follows it. The
# merge's technology file finds the LEFs relative to the results folder, and
# streams 6_final.def only where it lies.
$(TILE_DIR)/stamps/final.$(TILE_FINAL_KEY): $(TILE_DIR)/stamps/route.$(TILE_ROUTE_KEY)
	rm -f $(TILE_DIR)/stamps/final.*
	$(call orfs,tile) do-final
	$(call orfs,tile) do-gds
	touch $@

# small picture of the routed tile
TILE_PICTURE := $(BUILD)/pictures/rtr_tile.png
.PHONY: tile-picture
tile-picture: $(TILE_DIR)/stamps/final.$(TILE_FINAL_KEY)
	mkdir -p $(dir $(TILE_PICTURE))
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(KIT_LEFS)' IMAGE_DEF=$(TILE_RESULTS)/6_final.def IMAGE_WIDTH=500 \
	  IMAGE_PNG=$(TILE_PICTURE) $(LAYOUT_VIEWER) -no_init -exit $(ROOT)/flow/scripts/image.tcl
	@size=$$(stat -c %s $(TILE_PICTURE)); echo "$(TILE_PICTURE): $$size bytes"; test $$size -le 300000

# The placed tile with the cells of each unit of PLACE_UNITS in a colour of
# their own. The drawing is cut to 32 colours, because its rows of cells
# make a PNG of about 1 MB otherwise.
TILE_UNIT_PICTURE := $(BUILD)/pictures/rtr_tile_units.png
TILE_UNIT_DEF ?= $(TILE_RESULTS)/6_final.def
TILE_UNITS = $(shell sed -e ':a' -e '/\\$$/N; s/\\\n//; ta' $(ROOT)/flow/tile/config.mk | sed -n 's/^export PLACE_UNITS = //p')
.PHONY: tile-unit-picture
tile-unit-picture: $(TILE_UNIT_DEF)
	mkdir -p $(dir $(TILE_UNIT_PICTURE))
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(KIT_LEFS)' IMAGE_DEF=$(TILE_UNIT_DEF) IMAGE_WIDTH=800 \
	  IMAGE_UNITS='$(TILE_UNITS)' IMAGE_PNG=$(basename $(TILE_UNIT_PICTURE))_full.png \
	  $(LAYOUT_VIEWER) -no_init -exit $(ROOT)/flow/scripts/unit_image.tcl
	magick $(basename $(TILE_UNIT_PICTURE))_full.png -colors 32 PNG8:$(TILE_UNIT_PICTURE)
	@size=$$(stat -c %s $(TILE_UNIT_PICTURE)); echo "$(TILE_UNIT_PICTURE): $$size bytes"; test $$size -le 300000

# row
ROW_DIR := $(FLOW_BUILD)/row
ROW_RESULTS := $(ROW_DIR)/results/asap7/rtr_row/base
ROW_LOGS := $(ROW_DIR)/logs/asap7/rtr_row/base
ROW_REPORTS := $(ROW_DIR)/reports/asap7/rtr_row/base
ROW_SDC ?= $(ROOT)/sdc/rtr_row_func.sdc
ROW_RTL := $(ROOT)/rtl/rtr_pkg.sv $(filter-out $(ROOT)/rtl/rtr_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))

ROW_SYNTH_KEY := $(call content_key,$(ROW_RTL) $(ROW_SDC) $(SYNTH_SCRIPT),$(SYNTH_DONT_USE) $(TILE_ABSTRACT_KEY))
ROW_FLOORPLAN_KEY := $(call content_key,$(ROOT)/flow/row/config.mk $(wildcard $(ROOT)/flow/row/*.tcl) $(FLOW_SCRIPTS),$(ROW_SYNTH_KEY) $(PNR_DONT_USE))
ROW_PLACE_KEY := $(call content_key,$(ROOT)/flow/row/config.mk,$(ROW_FLOORPLAN_KEY))

row_orfs = $(call orfs,row) TILE_LEF=$(TILE_LEF) TILE_LIB_SS=$(TILE_LIB_SS) TILE_GDS=$(TILE_RESULTS)/6_final.gds

.PHONY: row-synth row-floorplan row-place row-cts row-route row-final
row-synth: $(ROW_DIR)/stamps/synth.$(ROW_SYNTH_KEY)
row-floorplan: $(ROW_DIR)/stamps/floorplan.$(ROW_FLOORPLAN_KEY)
row-place: $(ROW_DIR)/stamps/place.$(ROW_PLACE_KEY)

# the tile is a black box with its slow view
$(ROW_DIR)/stamps/synth.$(ROW_SYNTH_KEY): $(TILE_DIR)/stamps/abstract.$(TILE_ABSTRACT_KEY)
	rm -f $(ROW_DIR)/stamps/*
	mkdir -p $(ROW_DIR)/stamps $(ROW_RESULTS) $(ROW_LOGS) $(ROW_REPORTS)
	SYNTH_TOP=rtr_row SYNTH_RTL='$(ROW_RTL)' SYNTH_INCLUDE=$(ROOT)/rtl \
	SYNTH_LIBS='$(call kit_libs,SS) $(TILE_LIB_SS)' SYNTH_LEFS='$(KIT_LEFS) $(TILE_LEF)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_BLACKBOXES=rtr_tile \
	SYNTH_SDC=$(ROW_SDC) SYNTH_STAGES=$(ROW_RESULTS)/synth_stages SYNTH_REPORTS=$(ROW_REPORTS) \
	SYNTH_NETLIST=$(ROW_RESULTS)/1_2_yosys.v NUM_CORES=$(NUM_CORES) \
	$(SYNTH_RUN) 2>&1 | tee $(ROW_LOGS)/1_2_synth.log; test $${PIPESTATUS[0]} -eq 0
	cp $(ROW_SDC) $(ROW_RESULTS)/1_2_yosys.sdc
	$(row_orfs) do-1_synth
	touch $@

$(ROW_DIR)/stamps/floorplan.$(ROW_FLOORPLAN_KEY): $(ROW_DIR)/stamps/synth.$(ROW_SYNTH_KEY)
	rm -f $(ROW_DIR)/stamps/floorplan.* $(ROW_DIR)/stamps/place.*
	$(row_orfs) do-floorplan
	$(call layout_image,$(ROW_RESULTS)/2_floorplan.def,$(TILE_LEF))
	touch $@

$(ROW_DIR)/stamps/place.$(ROW_PLACE_KEY): $(ROW_DIR)/stamps/floorplan.$(ROW_FLOORPLAN_KEY)
	rm -f $(ROW_DIR)/stamps/place.*
	$(row_orfs) do-place
	$(call layout_image,$(ROW_RESULTS)/3_place.def,$(TILE_LEF),0 0 320 100)
	touch $@

ROW_CTS_KEY := $(call content_key,$(ROOT)/flow/row/config.mk,$(ROW_PLACE_KEY))
ROW_ROUTE_KEY := $(call content_key,$(ROOT)/flow/row/config.mk,$(ROW_CTS_KEY))
ROW_FINAL_KEY := $(call content_key,$(ROOT)/flow/row/config.mk,$(ROW_ROUTE_KEY))
row-cts: $(ROW_DIR)/stamps/cts.$(ROW_CTS_KEY)
row-route: $(ROW_DIR)/stamps/route.$(ROW_ROUTE_KEY)
row-final: $(ROW_DIR)/stamps/final.$(ROW_FINAL_KEY)

$(ROW_DIR)/stamps/cts.$(ROW_CTS_KEY): $(ROW_DIR)/stamps/place.$(ROW_PLACE_KEY)
	rm -f $(ROW_DIR)/stamps/cts.* $(ROW_DIR)/stamps/route.* $(ROW_DIR)/stamps/final.*
	$(row_orfs) do-cts
	touch $@

$(ROW_DIR)/stamps/route.$(ROW_ROUTE_KEY): $(ROW_DIR)/stamps/cts.$(ROW_CTS_KEY)
	rm -f $(ROW_DIR)/stamps/route.* $(ROW_DIR)/stamps/final.*
	$(row_orfs) do-route
	touch $@

# the tile's GDS is merged in as a macro
$(ROW_DIR)/stamps/final.$(ROW_FINAL_KEY): $(ROW_DIR)/stamps/route.$(ROW_ROUTE_KEY)
	rm -f $(ROW_DIR)/stamps/final.* $(ROW_DIR)/stamps/abstract.*
	$(row_orfs) do-final
	$(row_orfs) do-gds
	touch $@

# The row's own views for the die, written like the tile's
ROW_ABSTRACT_KEY := $(call content_key,$(ROOT)/flow/scripts/abstract.tcl,$(ROW_FINAL_KEY))
ROW_ABSTRACT := $(ROW_DIR)/abstract
.PHONY: row-abstract
row-abstract: $(ROW_DIR)/stamps/abstract.$(ROW_ABSTRACT_KEY)

$(ROW_DIR)/stamps/abstract.$(ROW_ABSTRACT_KEY): $(ROW_DIR)/stamps/final.$(ROW_FINAL_KEY)
	rm -f $(ROW_DIR)/stamps/abstract.*
	mkdir -p $(ROW_ABSTRACT)
	grep -v set_driving_cell $(ROW_RESULTS)/6_final.sdc > $(ROW_ABSTRACT)/rtr_row_views.sdc
	for corner in SS:ss TT:tt FF:ff; do \
	  ABSTRACT_DB=$(ROW_RESULTS)/6_final.odb ABSTRACT_SDC=$(ROW_ABSTRACT)/rtr_row_views.sdc \
	  ABSTRACT_SPEF=$(ROW_RESULTS)/6_final.spef \
	  ABSTRACT_LIBS="$$(for vt in LVT RVT SLVT; do ls $(KIT_LIB_DIR)/asap7sc7p5t_*_$${vt}_$${corner%:*}_nldm_*.lib* | grep -v FAKE; done) $(TILE_ABSTRACT)/rtr_tile_$${corner#*:}.lib" \
	  ABSTRACT_CORNER=$${corner#*:} ABSTRACT_DIR=$(ROW_ABSTRACT) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) $(ROOT)/flow/scripts/abstract.tcl 2>&1 | tee $(ROW_LOGS)/abstract_$${corner#*:}.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
	touch $@

# Hand-off views of both levels: GDS, LEF, Liberty at three corners, netlist,
# SPEF and the constraints of both modes
HANDOFF := $(BUILD)/handoff
HANDOFF_CHECKS := $(FLOW_BUILD)/handoff_checks

# The hand-off SDC must read without the sign-off helper, so each use of the
# mean clock arrival is resolved against the final layout at SS, TT and FF.
# $(1) top, $(2) results, $(3) output folder, $(4) extra LEF, $(5) extra Liberty without its corner
define resolve_sdc
	rm -rf $(3)
	mkdir -p $(3)
	for mode in func shift; do \
	  HANDOFF_LEFS='$(KIT_LEFS) $(4)' HANDOFF_DEF=$(2)/6_final.def HANDOFF_SPEF=$(2)/6_final.spef \
	  HANDOFF_LIBS_SS='$(call kit_libs,SS) $(if $(5),$(5)_ss.lib)' \
	  HANDOFF_LIBS_TT='$(call kit_libs,TT) $(if $(5),$(5)_tt.lib)' \
	  HANDOFF_LIBS_FF='$(call kit_libs,FF) $(if $(5),$(5)_ff.lib)' \
	  HANDOFF_SDC_IN=$(ROOT)/sdc/$(1)_$$mode.sdc HANDOFF_SDC_OUT=$(3)/$(1)_$$mode.sdc \
	  $(PNR_RUN) $(ROOT)/flow/scripts/handoff_sdc.tcl > $(3)/$(1)_$$mode.log 2>&1 || { tail $(3)/$(1)_$$mode.log; exit 1; }; \
	  grep -h '^[a-z]*: [a-z_]* from ' $(3)/$(1)_$$mode.log | sed "s/^/$(1) $$mode /"; \
	done
endef

TILE_HANDOFF_SDC := $(TILE_DIR)/handoff_sdc
TILE_SDC_KEY := $(call content_key,$(wildcard $(ROOT)/sdc/rtr_tile_*.sdc) $(ROOT)/flow/scripts/handoff_sdc.tcl,$(TILE_FINAL_KEY))
$(TILE_DIR)/stamps/sdc.$(TILE_SDC_KEY): $(TILE_DIR)/stamps/final.$(TILE_FINAL_KEY)
	rm -f $(TILE_DIR)/stamps/sdc.*
	$(call resolve_sdc,rtr_tile,$(TILE_RESULTS),$(TILE_HANDOFF_SDC))
	touch $@

ROW_HANDOFF_SDC := $(ROW_DIR)/handoff_sdc
ROW_SDC_KEY := $(call content_key,$(wildcard $(ROOT)/sdc/rtr_row_*.sdc) $(ROOT)/flow/scripts/handoff_sdc.tcl,$(ROW_FINAL_KEY))
$(ROW_DIR)/stamps/sdc.$(ROW_SDC_KEY): $(ROW_DIR)/stamps/final.$(ROW_FINAL_KEY)
	rm -f $(ROW_DIR)/stamps/sdc.*
	$(call resolve_sdc,rtr_row,$(ROW_RESULTS),$(ROW_HANDOFF_SDC),$(TILE_LEF),$(TILE_ABSTRACT)/rtr_tile)
	touch $@

# $(1) top, $(2) netlist, $(3) extra Liberty at SS
define check_sdc
	for mode in func shift; do \
	  bash $(ROOT)/scripts/handoff_sdc_check.sh $(1) $(2) $(HANDOFF)/$(1)/$(1)_$$mode.sdc \
	    $(HANDOFF_CHECKS)/$(1)_$$mode.log $(call kit_libs,SS) $(3) || exit 1; \
	done
endef

.PHONY: handoff
handoff: $(TILE_DIR)/stamps/abstract.$(TILE_ABSTRACT_KEY) $(ROW_DIR)/stamps/abstract.$(ROW_ABSTRACT_KEY) \
	  $(TILE_DIR)/stamps/sdc.$(TILE_SDC_KEY) $(ROW_DIR)/stamps/sdc.$(ROW_SDC_KEY)
	rm -rf $(HANDOFF) $(HANDOFF_CHECKS)
	mkdir -p $(HANDOFF)/rtr_tile $(HANDOFF)/rtr_row $(HANDOFF_CHECKS)

# tile
	cp $(TILE_RESULTS)/6_final.gds $(HANDOFF)/rtr_tile/rtr_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(HANDOFF)/rtr_tile/rtr_tile.v
	cp $(TILE_ABSTRACT)/rtr_tile.lef $(TILE_ABSTRACT)/rtr_tile_ss.lib $(TILE_ABSTRACT)/rtr_tile_tt.lib \
	  $(TILE_ABSTRACT)/rtr_tile_ff.lib $(HANDOFF)/rtr_tile/
	cp $(TILE_HANDOFF_SDC)/rtr_tile_func.sdc $(TILE_HANDOFF_SDC)/rtr_tile_shift.sdc $(HANDOFF)/rtr_tile/

# row
	cp $(ROW_RESULTS)/6_final.gds $(HANDOFF)/rtr_row/rtr_row.gds
	cp $(ROW_RESULTS)/6_final.v $(HANDOFF)/rtr_row/rtr_row.v
	cp $(ROW_ABSTRACT)/rtr_row.lef $(ROW_ABSTRACT)/rtr_row_ss.lib $(ROW_ABSTRACT)/rtr_row_tt.lib \
	  $(ROW_ABSTRACT)/rtr_row_ff.lib $(HANDOFF)/rtr_row/
	cp $(ROW_HANDOFF_SDC)/rtr_row_func.sdc $(ROW_HANDOFF_SDC)/rtr_row_shift.sdc $(HANDOFF)/rtr_row/

# SPEF by corner
# The platform has a single RC rule set, which the final stage extracts
# with, so every corner gets that extraction. It is also the one that the
# Liberty views were timed on.
	for corner in ss tt ff; do \
	  cp $(TILE_RESULTS)/6_final.spef $(HANDOFF)/rtr_tile/rtr_tile_$$corner.spef; \
	  cp $(ROW_RESULTS)/6_final.spef $(HANDOFF)/rtr_row/rtr_row_$$corner.spef; \
	done

# scan chain order, traced in the routed netlists
	python3 $(ROOT)/tb/scan/scan_flops.py --row $(ROW_RESULTS)/6_final.v --tile $(TILE_RESULTS)/6_final.v \
	  --models $(PLATFORM_DIR)/verilog/stdcell --out $(HANDOFF_CHECKS)/scan/scan_flops.svh > $(HANDOFF_CHECKS)/scan_flops.log
	cp $(HANDOFF_CHECKS)/scan/scan_chains.txt $(HANDOFF)/rtr_row/rtr_row_scan_chains.txt

# checks
	python3 $(ROOT)/scripts/handoff_check.py gds $(HANDOFF)/rtr_row/rtr_row.gds $(HANDOFF)/rtr_tile/rtr_tile.gds \
	  $(HANDOFF)/rtr_tile/rtr_tile.lef
	python3 $(ROOT)/scripts/handoff_check.py lef $(HANDOFF)/rtr_tile/rtr_tile.lef
	python3 $(ROOT)/scripts/handoff_check.py lef --bumps $(HANDOFF)/rtr_row/rtr_row.lef
	python3 $(ROOT)/scripts/handoff_check.py liberty $(HANDOFF)/rtr_tile/rtr_tile_{ss,tt,ff}.lib
	python3 $(ROOT)/scripts/handoff_check.py liberty $(HANDOFF)/rtr_row/rtr_row_{ss,tt,ff}.lib
	$(call check_sdc,rtr_tile,$(HANDOFF)/rtr_tile/rtr_tile.v)
	$(call check_sdc,rtr_row,$(HANDOFF)/rtr_row/rtr_row.v,$(HANDOFF)/rtr_tile/rtr_tile_ss.lib)

	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@ls -l $(HANDOFF)/rtr_tile $(HANDOFF)/rtr_row

# small picture of the routed row
ROW_PICTURE := $(BUILD)/pictures/rtr_row.png
.PHONY: row-picture
row-picture: $(ROW_DIR)/stamps/final.$(ROW_FINAL_KEY)
	mkdir -p $(dir $(ROW_PICTURE))
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(KIT_LEFS) $(TILE_LEF)' IMAGE_DEF=$(ROW_RESULTS)/6_final.def IMAGE_WIDTH=1000 \
	  IMAGE_PNG=$(ROW_PICTURE) $(LAYOUT_VIEWER) -no_init -exit $(ROOT)/flow/scripts/image.tcl
	@size=$$(stat -c %s $(ROW_PICTURE)); echo "$(ROW_PICTURE): $$size bytes"; test $$size -le 300000

.PHONY: layout
layout: tile-place row-place
