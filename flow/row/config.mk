# rtr_row: eight tiles in one line with the top's own logic around them

export PLATFORM = asap7
export DESIGN_NAME = rtr_row
export DESIGN_NICKNAME = rtr_row
export VERILOG_FILES = $(WORK_HOME)/results/asap7/rtr_row/base/1_2_yosys.v
export SDC_FILE = $(FLOW_ROOT)/sdc/rtr_row_func.sdc

# slow corner, LVT first; the tile by its abstract and slow view
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_LIBS = $(TILE_LIB_SS)
export ADDITIONAL_GDS = $(TILE_GDS)

# Repair at the slow corner for setup and the fast one for hold, the tile by
# its views at each.
TILE_LIB_FF = $(patsubst %_ss.lib,%_ff.lib,$(TILE_LIB_SS))
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_LIB_SS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_LIB_FF)
export HOLD_SLACK_MARGIN = 10

# wire estimates for the top's long nets over the tiles
export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/flow/row/parasitics.tcl

# floorplan
export ROW_CHANNEL = 10.0
export ROW_END_MIN = 15.0
export ROW_NORTH_STRIP = 5.0
export ROW_PITCH = 100.0
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/row/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_ROOT)/flow/row/footprint.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/row/post_floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# power grid
export PDN_TCL = $(FLOW_ROOT)/flow/row/pdn.tcl
export POST_PDN_TCL = $(FLOW_ROOT)/flow/scripts/floorplan_def.tcl

# placement
export PLACE_DENSITY_LB_ADDON = 0.20
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/row/stage_placement.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/row/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/row/post_place.tcl
export SCAN_CHAINS = 8
export PLACE_UNITS = u_ring_master. u_congestion_summary. u_core_clock_mux. u_ring_clock_mux. \
	u_core_reset_sync. u_ring_reset_sync. u_west_express_ u_east_express_ u_express_

# clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export ROW_CLOCK_BUFFER = BUFx24_ASAP7_75t_L
export ROW_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/row/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/flow/row/post_cts.tcl
export POST_CTS_SDC = $(SDC_FILE)

# global route
# The row is repaired after the clock tree alone. There the estimate of the
# trees comes within 15 ps of extraction, while global routing's estimate
# put the top's registers 40 ps behind the tiles' and its hold repair added
# 6,000 buffers that the routed row does not need.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/row/post_global_route.tcl

# loads held to 45% of max_capacitance, as at the tile
export CAP_MARGIN = 55

# final report
# The flow's own drop analysis is left out: M8 and M9 have no resistance in
# the platform, and the row's drop is read from its bumps at sign-off.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
