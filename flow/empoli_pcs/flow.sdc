source constraints/empoli_pcs.func.sdc

# SCAN ENABLE
# The flow releases scan_en, so that the scan inputs' paths are timed and get hold repair. Its own
# paths to the scan flops and clock gates are not timed: it is static in functional operation and
# held for whole phases in shift, where sign-off holds it by case analysis in each mode. Timed
# from the clock's edge, its hold against registers clocked 700 ps later took 7,606 hold
# buffers; timed from the mean arrival, its setup to the gates by the root failed by 846 ps.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk_lane 0 [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# LINK-LAYER INPUT HOLD
# Ports are timed from the register nearest the mean clock arrival of every register in the
# session. In flat timing across both levels the lanes' registers move that reference up to 15 ps
# earlier at the fast corner, and on top-eco-2 21 inputs into the striper missed hold there by up to
# 5.4 ps. The flow repairs these inputs' hold against a port delay 15 ps earlier.
set_input_delay {*}$lane_outside -min -15 $link_inputs
