export DESIGN_NAME = pcs_lane
export DESIGN_NICKNAME = pcs_lane

include $(dir $(lastword $(MAKEFILE_LIST)))../common/platform.mk
include $(PROJECT_ROOT)/flow/common/synth.mk

LANE_FLOW = $(PROJECT_ROOT)/flow/pcs_lane

# SOURCES
include $(LANE_FLOW)/sources.mk
export VERILOG_FILES = $(LANE_RTL)
export SDC_FILE = $(LANE_FLOW)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1241.2

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64_SS.lib

# The lane's own timing report replaces the stock metrics of every stage.
export SKIP_REPORT_METRICS = 1

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(LANE_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(LANE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
# Rows stop 2 um short of the register files' pin edge, which stays free for their 210 pins' wires.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(LANE_FLOW)/taps.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl
export MAX_ROUTING_LAYER = M5

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LANE_FLOW)/supplies.tcl
