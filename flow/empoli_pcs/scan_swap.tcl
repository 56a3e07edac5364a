source $::env(PROJECT_ROOT)/flow/common/scan.tcl

# The first stage of every synchronizer stays a plain flop: it samples an asynchronous value and
# must not lie on a chain.
scan_replace scan_en {*.sync_stage1$*}
