# Static IR drop of the eight tile placements, row grid and tile grid added

IR_BUILD ?= $(BUILD)/checks/ir_placements
IR_TILE_RESULTS ?= $(BUILD)/flow/tile/results/asap7/rtr_tile/base
IR_ROW_RESULTS ?= $(BUILD)/flow/row/results/asap7/rtr_row/base
IR_TILE_ABSTRACT ?= $(BUILD)/flow/tile/abstract
IR_ROW_SDC ?= $(ROOT)/sdc/rtr_row_func.sdc
IR_SOURCES ?= $(ROOT)/signoff/rtr_row.toml
IR_SOURCE_SIZE ?= 1.0
IR_THREADS ?= 4

# Power: the tile's recorded power_mw stands for every copy, and its
# per-cell record of the same run places that power inside the tile.
IR_RECORD ?= $(ROOT)/runs/signoff.csv
IR_TILE_CELL_POWER ?= $(BUILD)/signoff/rtr_tile/power/instances.tsv
IR_SCALE ?= 1.25

# per rail, both levels added, at IR_SCALE times the power
IR_LIMIT_PCT ?= 3.0

# M8 and M9 in kohm per um at their minimum width, 0.4 ohm a square as
# the sign-off's drop analysis takes them
IR_UPPER_RESISTANCE ?= 0.01

ir_run = cd $(IR_BUILD)/$(1) && . ../settings.sh && \
	IR_OUT=. IR_SCALE=$(IR_SCALE) IR_UPPER_RESISTANCE=$(IR_UPPER_RESISTANCE) \
	IR_LIBS='$(call kit_libs,TT) $(IR_TILE_ABSTRACT)/rtr_tile_tt.lib' $(2) \
	$(PNR_RUN) $(ROOT)/scripts/ir_grid.tcl > ir.log 2>&1 || \
	  (echo "FAIL ir-placements: the $(1) run stopped, $(IR_BUILD)/$(1)/ir.log ends:"; tail -3 ir.log; exit 1)

.PHONY: ir-placements
ir-placements: NUM_CORES = $(IR_THREADS)
ir-placements:
	rm -rf $(IR_BUILD)/row $(IR_BUILD)/tile $(IR_BUILD)/settings.sh $(IR_BUILD)/ir_placements.txt
	mkdir -p $(IR_BUILD)/row $(IR_BUILD)/tile
	python3 $(ROOT)/scripts/ir_placements.py prepare --sources $(IR_SOURCES) --record $(IR_RECORD) \
	  --source-size $(IR_SOURCE_SIZE) --cell-power $(IR_TILE_CELL_POWER) --liberty $(IR_TILE_ABSTRACT)/rtr_tile_tt.lib --out $(IR_BUILD) \
	  --require $(IR_ROW_RESULTS)/6_final.odb $(IR_ROW_RESULTS)/6_final.spef $(IR_ROW_SDC) \
	  $(IR_TILE_RESULTS)/6_final.odb $(IR_TILE_ABSTRACT)/rtr_tile.lef
	$(call ir_run,row,IR_DB=$(IR_ROW_RESULTS)/6_final.odb IR_SDC=$(IR_ROW_SDC) \
	  IR_SPEF=$(IR_ROW_RESULTS)/6_final.spef IR_INSTANCE_POWER= IR_SOURCES=$(IR_BUILD))
	$(call ir_run,tile,IR_DB=$(IR_TILE_RESULTS)/6_final.odb IR_INSTANCE_POWER=$(IR_TILE_CELL_POWER) IR_SOURCES=)
	python3 $(ROOT)/scripts/ir_placements.py table --row $(IR_BUILD)/row --tile $(IR_BUILD)/tile \
	  --settings $(IR_BUILD)/settings.sh --sources $(IR_SOURCES) --lef $(IR_TILE_ABSTRACT)/rtr_tile.lef \
	  --scale $(IR_SCALE) --limit $(IR_LIMIT_PCT) \
	  --row-limits $(ROOT)/signoff/rtr_row.limits.toml --tile-limits $(ROOT)/signoff/rtr_tile.limits.toml \
	  --out $(IR_BUILD)/ir_placements.txt
