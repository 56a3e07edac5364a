source constraints/empoli_pcs.func.sdc

# Lane 2's clock gate passes no clock, so every register in the lane is left unclocked.
set_disable_timing -from CLK -to GCLK [get_cells u_clock_control.u_gate_lane2.u_cell]
