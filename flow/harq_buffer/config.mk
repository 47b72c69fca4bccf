# Layout settings of the top, with the eight slices as hardened blocks
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(LEVEL_DIR)/../..)
SLICE_VIEWS := $(PROJECT_ROOT)/build/flow/harq_slice/views

export DESIGN_NAME = harq_buffer
export DESIGN_NICKNAME = harq_buffer
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/kit/asap7

# Netlist and constraints from synthesis
export VERILOG_FILES = $(PROJECT_ROOT)/build/flow/harq_buffer/synth.v
export SDC_FILE = $(PROJECT_ROOT)/build/flow/harq_buffer/synth.sdc

# Libraries, with the slice's abstract and its view for each corner
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/harq_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/harq_slice_SS.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/harq_slice_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/harq_slice_FF.lib
# Clock inverters stay out of the data nets, where repair would put them on
# scan chains that the project's chain trace then cannot follow.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* CKINVDC*

# Floorplan
export OUTLINE_ASPECT = 3.0
export CORE_SPACE = 1.08
# The west units (ingress with the header parse, splitters, allocator, load)
# hold about 4,950 um2 of cells. In a 32 um column they filled its whole
# height and their wires crowded the margins, so the column is 64 um wide and
# they stand around the spine at EDGE_UTILIZATION, which leaves room for the
# repair's buffers that join them before detailed placement.
export WEST_COLUMN = 64
export EDGE_UTILIZATION = 0.40
export EAST_COLUMN = 24
export SPINE = 40
export SLICE_CHANNEL = 12
export LEAST_MARGIN = 8
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1
# Rows stop 6 um short of the slices' west and east edges, half of each
# channel, so the channels hold no rows and no repair buffer can be placed in
# them.
export MACRO_ROWS_HALO_X = 6
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/layer_rc.tcl
override export MAKE_TRACKS = $(PROJECT_ROOT)/flow/tracks.tcl

# Pins and routing layers
# M8 and M9 carry only the power grid.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

# Scan: the top's own chains follow the slices' chains, and the last one is on apb_clk
# The counts come from the shared package of the RTL that is laid out (RTL_ROOT,
# else this checkout), so the flow follows any change there.
PACKAGE_FILE = $(or $(RTL_ROOT),$(PROJECT_ROOT))/rtl/harq_pkg.sv
package_value = $(shell sed -n 's/^ *localparam int $(1) = \([0-9]*\);.*/\1/p' $(PACKAGE_FILE))
TOP_CHAINS := $(call package_value,TOP_CHAINS)
export SCAN_CHAINS = core_clk:$(shell expr $(TOP_CHAINS) - 1) apb_clk:1
export SCAN_FIRST_PORT = $(shell expr $(call package_value,SLICES) \* $(call package_value,SLICE_CHAINS))
export SCAN_CHAIN_LIMIT = 600
# Chains run guide by guide around the die, since bands across the whole
# width would join the west and east columns in one hop
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/scan_chains.tcl

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN = 10
# Port buffers, the end of the unit guides and setup repair, ahead of
# detailed placement
export PRE_DETAIL_PLACE_TCL = $(LEVEL_DIR)/place_repair.tcl
export PORT_BUFFER_CELL = BUFx3_ASAP7_75t_R
export PORT_BUFFER_SKIP = clk pclk

# Spare cells, after that repair (place_repair.tcl)
# Anchors are the control registers that late fixes touch: the parsers,
# splitters, allocator, load and read units and the configuration registers.
export SPARE_ANCHORS = g_codeword*.u_ingress.u_parse.* g_codeword*.u_split.* u_alloc.* u_load.* u_read.* \
  u_cfg.* u_apb.*
export SPARE_DISTANCE = 19
export SPARE_MARGIN = 4
export SPARE_STEP = 5

# Clock tree and repair
# The tree builder grows the whole core and APB trees on the legalized
# placement (clock_setup.tcl sets their layers), balancing the slices' clock
# pins by the insertion delay of their timing views. Margins are in the
# kit's unit, ps.
export CLOCK_ROUTING_LAYERS = M5-M7
export SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_setup.tcl
export SETUP_SLACK_MARGIN = 5
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/clock_repair.tcl
export LEVEL_SDC = $(PROJECT_ROOT)/constraints/harq_buffer_flow.sdc

# Routing and the final layout
# The slices' own layout goes into the top's GDS.
export SKIP_REPORT_METRICS = 1
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/flow/harq_slice/final.gds
