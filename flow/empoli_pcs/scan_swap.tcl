source $::env(PROJECT_ROOT)/flow/common/scan.tcl

# The first stage of every synchronizer stays a plain flop: it samples an asynchronous value and
# must not lie on a chain.
scan_replace scan_en {*.sync_stage1$*}

# CONSTRAINTS AFTER THE SWAP
# Each swapped flop is a new instance. The configuration bus's exception named its flops' D pins
# and, having lost all of them, would bound every path from clk_fabric to one lane period (setup
# -546 ps on the AHB paths in top-cts-8). The exceptions from both clocks are removed and the
# flow's constraints read again on the new flops, before the floorplan writes them out.
unset_path_exceptions -from [get_clocks clk_lane]
unset_path_exceptions -from [get_clocks clk_fabric]
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
