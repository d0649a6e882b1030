# Project checks of the layout against the floorplan, scan and Vt targets

CHECK_TILE_RESULTS ?= $(BUILD)/flow/tile/results/asap7/rtr_tile/base
CHECK_ROW_RESULTS ?= $(BUILD)/flow/row/results/asap7/rtr_row/base
CHECK_TILE_LEF ?= $(BUILD)/flow/tile/abstract/rtr_tile.lef

# the furthest layout of a level, final or else placed; a missing one fails the check
furthest = $(firstword $(wildcard $(1)/6_final.$(2) $(1)/3_place.$(2)) $(1)/3_place.$(2))
furthest_netlist = $(firstword $(wildcard $(1)/6_final.v) $(1)/1_2_yosys.v)

.PHONY: project-checks check-floorplan check-floorplan-tile check-floorplan-row check-vt

project-checks: check-floorplan check-vt check-bumps

check-floorplan: check-floorplan-tile check-floorplan-row

check-floorplan-tile:
	python3 $(ROOT)/scripts/floorplan_check.py tile --scan \
	  --synth $(CHECK_TILE_RESULTS)/1_2_yosys.v \
	  --floorplan $(CHECK_TILE_RESULTS)/2_floorplan.def \
	  --placed $(call furthest,$(CHECK_TILE_RESULTS),def) \
	  --config $(ROOT)/flow/tile/config.mk

check-floorplan-row:
	python3 $(ROOT)/scripts/floorplan_check.py row --scan \
	  --tile-lef $(CHECK_TILE_LEF) \
	  --placed $(call furthest,$(CHECK_ROW_RESULTS),def) \
	  --config $(ROOT)/flow/row/config.mk

check-vt:
	python3 $(ROOT)/scripts/vt_share.py $(call furthest_netlist,$(CHECK_TILE_RESULTS)) \
	  $(call furthest_netlist,$(CHECK_ROW_RESULTS))

# The row's feed points follow its M9 pad patches: regenerate them after a
# grid change, and check them against the furthest layout.
.PHONY: bump-sources check-bumps
bump-sources:
	python3 $(ROOT)/scripts/bump_sources.py --def $(call furthest,$(CHECK_ROW_RESULTS),def) \
	  --config $(ROOT)/signoff/rtr_row.common.toml

check-bumps:
	python3 $(ROOT)/scripts/bump_sources.py --check --def $(call furthest,$(CHECK_ROW_RESULTS),def) \
	  --config $(ROOT)/signoff/rtr_row.common.toml

# cells of both levels by kind at each stage, listed by the router from each
# stage's database
CELL_GROWTH_DIR := $(BUILD)/checks/cell_growth
CELL_GROWTH_THREADS ?= 2
.PHONY: cell-growth
cell-growth: override NUM_CORES = $(CELL_GROWTH_THREADS)
cell-growth:
	python3 $(ROOT)/scripts/cell_growth.py --level tile --results $(CHECK_TILE_RESULTS) \
	  --work $(CELL_GROWTH_DIR) --reader '$(PNR_RUN)'
	python3 $(ROOT)/scripts/cell_growth.py --level row --results $(CHECK_ROW_RESULTS) \
	  --work $(CELL_GROWTH_DIR) --reader '$(PNR_RUN)'

# flat timing across the hierarchy and the clock tree reports
include $(ROOT)/scripts/timing.mk

# static IR drop of each tile placement
include $(ROOT)/scripts/ir.mk
