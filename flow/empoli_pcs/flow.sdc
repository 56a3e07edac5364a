source constraints/empoli_pcs.func.sdc

# SCAN ENABLE
# The flow times the functional mode with scan_en released, so that repair sees the scan shift
# paths as well. The tester holds it for whole shift and capture phases, so it has the full period.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$lane_outside -max 0 [get_ports scan_en]
set_input_delay {*}$lane_outside -min 0 [get_ports scan_en]
