name,figure,value
pcs_lane,bench_rx_blocks_per_33_cycles,64
pcs_lane,bench_tx_blocks_per_33_cycles,64
pcs_lane,cell_area_um2,4527.94
pcs_lane,core_area_um2,8357.96
pcs_lane,die_area_um2,8767.6
pcs_lane,excepted_endpoints,0
pcs_lane,exceptions,2
pcs_lane,hold_slack_ns,0.005532
pcs_lane,period_ns,1.2412
pcs_lane,power_mw,16.0118
pcs_lane,setup_slack_ns,0.126442
pcs_lane,synth_cells,27271
pcs_lane,timed_endpoints,18626
pcs_lane,wire_length_um,165021
