# Layout settings of the combining slice
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(LEVEL_DIR)/../..)

export DESIGN_NAME = harq_slice
export DESIGN_NICKNAME = harq_slice
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/kit/asap7

# Netlist and constraints from synthesis
export VERILOG_FILES = $(PROJECT_ROOT)/build/flow/harq_slice/synth.v
export SDC_FILE = $(PROJECT_ROOT)/build/flow/harq_slice/synth.sdc

# Libraries: RVT flops and clock buffers, LVT where repair needs speed
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform resets this list after the design settings are read, so it is
# overridden. SDFH stays usable, since it replaces every plain flop.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*

# Floorplan
export STARTING_UTILIZATION = 0.52
export OUTLINE_ASPECT = 1.6
export CORE_SPACE = 1.08
export SRAM_CHANNEL = 12
export SRAM_STACK_GAP = 0.96
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
override export MAKE_TRACKS = $(PROJECT_ROOT)/flow/tracks.tcl

# Pins and routing layers
# Slices route on M1 to M6, and M7 stays free for the top's wires over them.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

# Scan: 12 chains of core_clk flops
export SCAN_CHAINS = core_clk:12
export SCAN_CHAIN_LIMIT = 600
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Spare cells, after global placement and before the detailed placer
# Anchors are the control registers that late fixes touch: set-up, tracker,
# bank queues, word issue, combiner control, read and drain ports.
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/spare_cells.tcl
export SPARE_ANCHORS = u_control.* u_setup.* u_track.* u_load_slots.* g_queue*.u_queue.* u_word_issue.* \
  u_combine.pick_* u_combine.cmd_* u_combine.pointer* u_combine.later_* u_read.* u_drain.*
export SPARE_DISTANCE = 19
export SPARE_MARGIN = 4
export SPARE_STEP = 5

# Clock tree and repair
# Margins are in the kit's unit, ps. Hold inside a slice reads a few ps worse
# in flat timing than alone, so the slice keeps 10 ps of hold. The top reads
# the slice's clock pin against the minimum period of its Liberty view, which
# came 4.6 ps above the period where the slice's own sign-off read +1.5 ps of
# setup, so the slice aims at 15 ps of setup.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/clock_tree.tcl
export LEVEL_SDC = $(PROJECT_ROOT)/constraints/harq_slice_flow.sdc

# Routing
export SKIP_REPORT_METRICS = 1
