include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# Timing repair runs in the hook after the tree, against port budgets that count from the
# tree's mean arrival. ORFS has unset SDC_FILE by then, so the hook finds the file by its own name.
export PRE_CTS_TCL = $(LANE_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(LANE_FLOW)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LANE_REPAIR_SDC = $(LANE_FLOW)/flow.sdc

# TIMING REPAIR
# Hold is repaired 10 ps beyond zero. At 20 ps the scan shift paths alone took more hold buffers
# than repair allows (RSZ-0060 after 5,707 buffers).
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/route_layers.tcl

# FINISHING
# The register file has no layout in the kit.
export GDS_ALLOW_EMPTY = fakeregfile_128x64

# VIEWS
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64_TT.lib
