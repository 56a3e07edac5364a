include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# The hooks around the tree hang the FIFOs on the register tree and balance the lanes' registers
# against the top's. Timing repair runs in the second hook against port budgets that count from
# the tree's mean arrival. ORFS has unset SDC_FILE by then, so the hook finds the file by its own name.
export PRE_CTS_TCL = $(TOP_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_REPAIR_SDC = $(TOP_FLOW)/flow.sdc

# TIMING REPAIR
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# ROUTING
# Global routing ends the stage on any overflow, before detailed routing. In top-grt-1 the band's
# centre stayed one track over capacity in about 570 routing cells, and with thirty iterations a
# round the router's loop ran past 45 minutes. With the band's M6 freed (pdn.tcl) and the upper
# layers' reserve cut (route_layers.tcl), ten iterations left 4 cells over at FIFO 1's pin edge,
# so the router gets thirty again.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_layers.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose

# FINISHING
# The register file has no layout in the kit. The lanes' layout comes from their own GDS.
export GDS_ALLOW_EMPTY = fakeregfile_128x64
export ADDITIONAL_GDS = $(LANE_VIEWS)/pcs_lane.gds
