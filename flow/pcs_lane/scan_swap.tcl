source $::env(PROJECT_ROOT)/flow/common/scan.tcl
scan_replace scan_en
