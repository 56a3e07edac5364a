export DESIGN_NAME = empoli_pcs
export DESIGN_NICKNAME = empoli_pcs

include $(dir $(lastword $(MAKEFILE_LIST)))../common/platform.mk
include $(PROJECT_ROOT)/flow/common/synth.mk

TOP_FLOW = $(PROJECT_ROOT)/flow/empoli_pcs

# SOURCES
# Every RTL file of the design. The lanes stay black boxes and come in as hardened macros.
TOP_SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_ROOT)/design.json)
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(filter-out rtl/models/%,$(TOP_SOURCES)))
export SYNTH_BLACKBOXES = pcs_lane
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth_lanes.tcl
# The flow's constraints time the functional mode with scan_en released, so that placement
# buffers its fanout and repair sees the scan shift paths.
export SDC_FILE = $(TOP_FLOW)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1241.2

# MACROS
# The lane views (LEF abstract and a Liberty view a corner) are read from the floorplan on.
export LANE_VIEWS ?= $(PROJECT_ROOT)/build/empoli_pcs/lane_views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(LANE_VIEWS)/pcs_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64_SS.lib
SLOW_LIB_FILES += $(LANE_VIEWS)/pcs_lane_slow.lib
FAST_LIB_FILES += $(LANE_VIEWS)/pcs_lane_fast.lib

# The typical corner serves only the lane's typical view, which sign-off's power check reads.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64_TT.lib

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(TOP_FLOW)/taps.tcl
export POST_TAPCELL_TCL = $(TOP_FLOW)/clock_gates.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/supplies.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl
