# rtr_tile, hardened once and placed eight times in the row

export PLATFORM = asap7
export DESIGN_NAME = rtr_tile
export DESIGN_NICKNAME = rtr_tile
export VERILOG_FILES = $(WORK_HOME)/results/asap7/rtr_tile/base/1_2_yosys.v
export SDC_FILE = $(FLOW_ROOT)/sdc/rtr_tile_func.sdc

# slow corner, LVT first
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Placement and repair see both corners: setup at the slow one, hold at the
# fast one, where the tile's outputs are held to their -25 ps budgets.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan. The core was sized at the RTL freeze for 62% starting
# utilization at 1.4:1 (2,187 sites by 313 rows, a die of 120.258 x 86.670 um,
# 10,422.8 um2), and stays so. A start over 65% is refused.
export TILE_CORE_WIDTH = 118.098
export TILE_CORE_HEIGHT = 84.510
export TILE_MAX_UTILIZATION = 0.65

# Edge strips for the ports' cells stay empty. The placer closes a region to
# every other cell, and at a 62% start on M2 to M5, strips that held whole
# ports, buffer entries or output registers overflowed global routing or
# legalisation. Without them the tile routes clean, the crossbar and
# allocators in the centre and each port drawn towards its own pins. Strips
# of buffer entries and output registers at 0.55 density came within 60
# router violations from a 50% start.
export TILE_REGION_CELLS =
export TILE_REGION_DENSITY = 0.55

export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/tile/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_ROOT)/flow/tile/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/tile/post_floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# power grid
export PDN_TCL = $(FLOW_ROOT)/flow/tile/pdn.tcl
export POST_PDN_TCL = $(FLOW_ROOT)/flow/scripts/floorplan_def.tcl

# placement
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/scripts/place_report.tcl
export SCAN_CHAINS = 8
export PLACE_UNITS = g_input[0]. g_input[1]. g_input[2]. g_input[3]. g_input[4]. g_input[5]. g_input[6]. \
	g_output[0]. g_output[1]. g_output[2]. g_output[3]. g_output[4]. g_output[5]. g_output[6]. \
	u_crossbar. u_vc_allocator. u_switch_allocator. u_ring_node. u_config_sync. u_status_counters.

# clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/flow/scripts/post_cts.tcl
export POST_CTS_SDC = $(SDC_FILE)
export POST_CTS_CLOCK_TCL = $(FLOW_ROOT)/flow/tile/ring_clock.tcl

# Hold is repaired to 10 ps over the SDC's 8 ps uncertainty. Sign-off reads
# hold a few ps worse on the extracted layout than the flow does, and the
# row's flat timing a few ps worse again than the tile alone.
export HOLD_SLACK_MARGIN = 10

# Every repair holds loads to 45% of the Liberty's max_capacitance, where
# the slew at SS stays under 320 ps (see flow/scripts/post_global_route.tcl).
export CAP_MARGIN = 55

# global route
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/scripts/post_global_route.tcl
