# OpenROAD-flow-scripts settings for ccp on asap7, by stage of the flow

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = ccp
export DESIGN_NICKNAME = ccp
export PLATFORM        = asap7

# design sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE       = $(PROJECT_DIR)/constraints/ccp_layout.sdc
export CCP_SDC_FILE   = $(SDC_FILE)

# libraries: LVT first, so the platform takes tie cells, taps and fill from LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER        = WC
export MACRO_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export MACRO_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)

# setup at SS, hold at FF; the macros have one typical view, used at both
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Flops map to DFFHQN, whose scan twin SDFH the scan swap takes; DFFHQx4 has
# none. This overrides the platform's list, which bars the scan flops and
# clock gates that the design needs.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

# synthesis
export ADDER_MAP_FILE =
export SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_L

# floorplan: outline, pins and macros by the team's scripts
export CORE_UTILIZATION_TARGET = 0.66
export CORE_WIDTH_TO_HEIGHT    = 1.2
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# routing layers: signals M2 to M7, clock trunks on M6 and M7
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M6
export FASTROUTE_TCL         = $(FLOW_DIR)/route_layers.tcl

# placement: input registers in the west strip, chains stitched after global
# placement, setup repaired after detailed placement
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/place_regions.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_repair.tcl
export TNS_END_PERCENT        = 100

# clock tree of LVT buffers; CTS_TOOL_ARGS holds the place-and-route tool's
# own options, from the tool settings. Timing repair waits for the SDC to be
# read again on the built tree.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets $(CTS_TOOL_ARGS) \
                                -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# Repair keeps the tree as built: its changes to the tree for near misses
# spread the registers' clock arrivals by up to 25 ps more.
export SKIP_LAST_GASP         = 1

# routing: clock trunks held to their layers; after global routing the SRAM
# clock pins are tuned again, then a last repair
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route_post.tcl
export PRE_DETAIL_ROUTE_TCL   = $(FLOW_DIR)/route_pre.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
