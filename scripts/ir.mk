# Static IR drop of the eight tile placements, row drop and tile drop added

IR_BUILD ?= $(BUILD)/checks/ir_placements
IR_ROW_SIGNOFF ?= $(BUILD)/signoff/rtr_row
IR_TILE_SIGNOFF ?= $(BUILD)/signoff/rtr_tile
IR_TILE_ABSTRACT ?= $(BUILD)/flow/tile/abstract
IR_ROW_DESIGN ?= rtr_row
IR_TILE_DESIGN ?= rtr_tile
IR_TILES ?= $(foreach index,0 1 2 3 4 5 6 7,u_tile_$(index))

# Both runs are at the measured power, and static drop is linear in the current.
IR_SCALE ?= 1.25

# per rail, both levels added, at IR_SCALE times the power
IR_LIMIT_PCT ?= 3.0

.PHONY: ir-placements ir-placements-router
ir-placements:
	rm -f $(IR_BUILD)/ir_placements.txt $(IR_BUILD)/ir_placements.csv
	mkdir -p $(IR_BUILD)
	python3 $(ROOT)/scripts/ir_placements.py signoff --row $(IR_ROW_SIGNOFF) --tile $(IR_TILE_SIGNOFF) \
	  --row-design $(IR_ROW_DESIGN) --block $(IR_TILE_DESIGN) --tiles $(IR_TILES) --liberty $(IR_TILE_ABSTRACT)/rtr_tile_tt.lib \
	  --scale $(IR_SCALE) --limit $(IR_LIMIT_PCT) --out $(IR_BUILD)

# Cross-check with the router's own drop analysis of both layouts
IR_ROUTER_BUILD ?= $(IR_BUILD)/router
IR_TILE_RESULTS ?= $(BUILD)/flow/tile/results/asap7/rtr_tile/base
IR_ROW_RESULTS ?= $(BUILD)/flow/row/results/asap7/rtr_row/base
IR_ROW_SDC ?= $(ROOT)/sdc/rtr_row_func.sdc
IR_SOURCES ?= $(ROOT)/signoff/rtr_row.common.toml
IR_SOURCE_SIZE ?= 1.0
IR_THREADS ?= 4

# Power: the tile's recorded power_mw stands for every copy, and its
# per-cell record of the same run places that power inside the tile.
IR_RECORD ?= $(ROOT)/runs/signoff.csv
IR_TILE_CELL_POWER ?= $(IR_TILE_SIGNOFF)/power/instances.tsv

# M8 and M9 in kohm per um at their minimum width, 0.4 ohm a square as
# the sign-off's drop analysis takes them
IR_UPPER_RESISTANCE ?= 0.01

ir_run = cd $(IR_ROUTER_BUILD)/$(1) && . ../settings.sh && \
	IR_OUT=. IR_SCALE=$(IR_SCALE) IR_UPPER_RESISTANCE=$(IR_UPPER_RESISTANCE) \
	IR_LIBS='$(call kit_libs,TT) $(IR_TILE_ABSTRACT)/rtr_tile_tt.lib' $(2) \
	$(PNR_RUN) $(ROOT)/scripts/ir_grid.tcl > ir.log 2>&1 || \
	  (echo "FAIL ir-placements-router: the $(1) run stopped, $(IR_ROUTER_BUILD)/$(1)/ir.log ends:"; tail -3 ir.log; exit 1)

ir-placements-router: NUM_CORES = $(IR_THREADS)
ir-placements-router:
	rm -rf $(IR_ROUTER_BUILD)
	mkdir -p $(IR_ROUTER_BUILD)/row $(IR_ROUTER_BUILD)/tile
	python3 $(ROOT)/scripts/ir_placements.py prepare --sources $(IR_SOURCES) --record $(IR_RECORD) \
	  --source-size $(IR_SOURCE_SIZE) --cell-power $(IR_TILE_CELL_POWER) --liberty $(IR_TILE_ABSTRACT)/rtr_tile_tt.lib --out $(IR_ROUTER_BUILD) \
	  --require $(IR_ROW_RESULTS)/6_final.odb $(IR_ROW_RESULTS)/6_final.spef $(IR_ROW_SDC) \
	  $(IR_TILE_RESULTS)/6_final.odb $(IR_TILE_ABSTRACT)/rtr_tile.lef
	$(call ir_run,row,IR_DB=$(IR_ROW_RESULTS)/6_final.odb IR_SDC=$(IR_ROW_SDC) \
	  IR_SPEF=$(IR_ROW_RESULTS)/6_final.spef IR_INSTANCE_POWER= IR_SOURCES=$(IR_ROUTER_BUILD))
	$(call ir_run,tile,IR_DB=$(IR_TILE_RESULTS)/6_final.odb IR_INSTANCE_POWER=$(IR_TILE_CELL_POWER) IR_SOURCES=)
	python3 $(ROOT)/scripts/ir_placements.py table --row $(IR_ROUTER_BUILD)/row --tile $(IR_ROUTER_BUILD)/tile \
	  --settings $(IR_ROUTER_BUILD)/settings.sh --sources $(IR_SOURCES) --lef $(IR_TILE_ABSTRACT)/rtr_tile.lef \
	  --scale $(IR_SCALE) --limit $(IR_LIMIT_PCT) \
	  --row-limits $(ROOT)/signoff/rtr_row.limits.toml --tile-limits $(ROOT)/signoff/rtr_tile.limits.toml \
	  --out $(IR_ROUTER_BUILD)/ir_placements.txt
