source constraints/pcs_lane.func.sdc

# SCAN ENABLE
# The flow times the functional mode with scan_en released, so that repair sees the scan
# shift paths as well. It is timed as any other input from the top.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max $top_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
