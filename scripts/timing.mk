# Flat timing across the hierarchy, and the clock trees of each routed level

CHECK_TILE_RESULTS ?= $(BUILD)/flow/tile/results/asap7/rtr_tile/base
CHECK_ROW_RESULTS ?= $(BUILD)/flow/row/results/asap7/rtr_row/base
CHECK_TILE_ABSTRACT ?= $(BUILD)/flow/tile/abstract
CHECK_ROW_ABSTRACT ?= $(BUILD)/flow/row/abstract
TIMING_SDC_DIR ?= $(ROOT)/sdc

# Each run is one router session. They go one at a time unless make is given
# -j, in which case TIMING_THREADS should shrink to keep the machine's share.
TIMING_THREADS ?= 4

# a run is named level_mode_corner or mode_corner
run_field = $(word $(2),$(subst _, ,$(1)))
run_corner = $(lastword $(subst _, ,$(1)))
lower_corner = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

.PHONY: flat-timing clock-report timing-always

# flat timing, one session per mode and corner
FLAT_TIMING_DIR := $(BUILD)/checks/flat_timing
FLAT_TIMING_RUNS := func_SS func_FF shift_SS shift_FF

flat-timing: $(patsubst %,$(FLAT_TIMING_DIR)/%.txt,$(FLAT_TIMING_RUNS))
	python3 $(ROOT)/scripts/timing_summary.py flat $(FLAT_TIMING_DIR) $(FLAT_TIMING_RUNS)

$(FLAT_TIMING_DIR)/%.txt: override NUM_CORES = $(TIMING_THREADS)
$(FLAT_TIMING_DIR)/%.txt: timing-always
	mkdir -p $(FLAT_TIMING_DIR)
	rm -f $(FLAT_TIMING_DIR)/$*.* $(FLAT_TIMING_DIR)/summary.txt
	@echo "flat timing $*"
	@start=$$(date +%s); \
	FLAT_RUN=$* FLAT_OUT=$(FLAT_TIMING_DIR) FLAT_LIBS='$(call kit_libs,$(call run_corner,$*))' \
	FLAT_SDC=$(TIMING_SDC_DIR)/rtr_row_$(call run_field,$*,1).sdc \
	FLAT_EXTRA_SDC=$(wildcard $(TIMING_SDC_DIR)/rtr_row_$(call run_field,$*,1)_flat.sdc) \
	FLAT_TILE_SDC=$(TIMING_SDC_DIR)/rtr_tile_$(call run_field,$*,1).sdc \
	FLAT_TILE_NETLIST=$(CHECK_TILE_RESULTS)/6_final.v FLAT_TILE_SPEF=$(CHECK_TILE_RESULTS)/6_final.spef \
	FLAT_ROW_NETLIST=$(CHECK_ROW_RESULTS)/6_final.v FLAT_ROW_SPEF=$(CHECK_ROW_RESULTS)/6_final.spef \
	  $(PNR_RUN) $(ROOT)/scripts/flat_timing.tcl > $(FLAT_TIMING_DIR)/$*.log 2>&1 \
	  || { grep -E '^(Error|\[ERROR)' $(FLAT_TIMING_DIR)/$*.log || tail -5 $(FLAT_TIMING_DIR)/$*.log; exit 1; }; \
	echo "flat timing $*: $$(( $$(date +%s) - start )) s"

# clock trees of each level, one session per mode and corner
CLOCK_REPORT_DIR := $(BUILD)/checks/clock_report
CLOCK_REPORT_RUNS := $(foreach level,tile row,$(foreach mode,func shift,$(foreach corner,SS TT FF,$(level)_$(mode)_$(corner))))

clock-report: $(patsubst %,$(CLOCK_REPORT_DIR)/%.txt,$(CLOCK_REPORT_RUNS))
	python3 $(ROOT)/scripts/timing_summary.py clock $(CLOCK_REPORT_DIR) $(CLOCK_REPORT_RUNS) --views $(CHECK_ROW_ABSTRACT)

# The row's own views, which the summary compares with the measured insertion,
# are built here when the report reads this build's layouts.
ifeq ($(CHECK_ROW_ABSTRACT),$(BUILD)/flow/row/abstract)
clock-report: row-abstract
endif

# the row holds the tile as a macro, timed by the tile's view for the corner
clock_results_tile = $(CHECK_TILE_RESULTS)
clock_results_row = $(CHECK_ROW_RESULTS)
clock_views_tile =
clock_views_row = $(CHECK_TILE_ABSTRACT)/rtr_tile_$(call lower_corner,$(1)).lib
clock_lefs_tile =
clock_lefs_row = $(CHECK_TILE_ABSTRACT)/rtr_tile.lef

$(CLOCK_REPORT_DIR)/%.txt: override NUM_CORES = $(TIMING_THREADS)
$(CLOCK_REPORT_DIR)/%.txt: timing-always
	mkdir -p $(CLOCK_REPORT_DIR)
	rm -f $(CLOCK_REPORT_DIR)/$*.* $(CLOCK_REPORT_DIR)/summary.txt
	@echo "clock report $*"
	@CLOCK_RUN=$* CLOCK_OUT=$(CLOCK_REPORT_DIR) \
	CLOCK_LIBS='$(call kit_libs,$(call run_corner,$*)) $(call clock_views_$(call run_field,$*,1),$(call run_corner,$*))' \
	CLOCK_MACRO_LEFS='$(clock_lefs_$(call run_field,$*,1))' \
	CLOCK_DB=$(clock_results_$(call run_field,$*,1))/6_final.odb \
	CLOCK_SPEF=$(clock_results_$(call run_field,$*,1))/6_final.spef \
	CLOCK_SDC=$(TIMING_SDC_DIR)/rtr_$(call run_field,$*,1)_$(call run_field,$*,2).sdc \
	  $(PNR_RUN) $(ROOT)/scripts/clock_report.tcl > $(CLOCK_REPORT_DIR)/$*.log 2>&1 \
	  || { grep -E '^(Error|\[ERROR)' $(CLOCK_REPORT_DIR)/$*.log || tail -5 $(CLOCK_REPORT_DIR)/$*.log; exit 1; }
