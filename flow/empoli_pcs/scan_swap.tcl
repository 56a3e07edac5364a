source $::env(PROJECT_ROOT)/flow/common/scan.tcl

# The first stage of every synchronizer stays a plain flop: it samples an asynchronous value and
# must not lie on a chain.
scan_replace scan_en {*.sync_stage1$*}

# CONSTRAINTS AFTER THE SWAP
# Each swapped flop is a new instance, so the configuration bus's exception, which names its
# flops' D pins, lost them, and the flow would time that bus to one lane period. The flow's
# constraints are read again on the new flops before the floorplan writes them out.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
