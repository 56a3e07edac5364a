name,figure,value
empoli_pcs,bench_rx_blocks_per_33_cycles,64
empoli_pcs,bench_tx_blocks_per_33_cycles,64
empoli_pcs,cell_area_um2,4215.81
empoli_pcs,core_area_um2,50615.2
empoli_pcs,die_area_um2,50959.5
empoli_pcs,excepted_endpoints,1252
empoli_pcs,exceptions,24
empoli_pcs,hold_slack_ns,0.006027
empoli_pcs,max_delays_ns,8.7412
empoli_pcs,period_ns,1.2412
empoli_pcs,power_mw,79.9128
empoli_pcs,setup_slack_ns,0.143267
empoli_pcs,synth_cells,25004
empoli_pcs,timed_endpoints,24040
empoli_pcs,wire_length_um,197746
pcs_lane,bench_rx_blocks_per_33_cycles,64
pcs_lane,bench_tx_blocks_per_33_cycles,64
pcs_lane,cell_area_um2,4351.4
pcs_lane,core_area_um2,8357.96
pcs_lane,die_area_um2,8767.6
pcs_lane,excepted_endpoints,0
pcs_lane,exceptions,2
pcs_lane,hold_slack_ns,0.006671
pcs_lane,period_ns,1.2412
pcs_lane,power_mw,15.6586
pcs_lane,setup_slack_ns,0.139031
pcs_lane,synth_cells,27271
pcs_lane,timed_endpoints,18626
pcs_lane,wire_length_um,157938
pcs_lane_eco,bench_rx_blocks_per_33_cycles,64
pcs_lane_eco,bench_tx_blocks_per_33_cycles,64
pcs_lane_eco,cell_area_um2,4375.9
pcs_lane_eco,core_area_um2,8357.96
pcs_lane_eco,die_area_um2,8767.6
pcs_lane_eco,excepted_endpoints,0
pcs_lane_eco,exceptions,2
pcs_lane_eco,hold_slack_ns,0.006485
pcs_lane_eco,period_ns,1.2412
pcs_lane_eco,power_mw,15.7354
pcs_lane_eco,setup_slack_ns,0.139706
pcs_lane_eco,synth_cells,27241
pcs_lane_eco,timed_endpoints,18662
pcs_lane_eco,wire_length_um,158338
