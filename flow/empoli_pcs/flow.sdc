source constraints/empoli_pcs.func.sdc

# SCAN ENABLE
# The flow times the functional mode with scan_en released, so that repair sees the scan shift
# paths as well. The tester holds it for whole shift and capture phases, so it has the full
# period from the clock's edge at the port, not from the registers' mean arrival, which would
# leave the clock gates by the root almost no time.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk_lane -max 0 [get_ports scan_en]
set_input_delay -clock clk_lane -min 0 [get_ports scan_en]
