name,figure,value
isonoe_pcs,bench_load_from_ns,3104.5
isonoe_pcs,bench_load_to_ns,6104.5
isonoe_pcs,bench_quiet_from_ns,1106.3
isonoe_pcs,bench_quiet_to_ns,3106.6
isonoe_pcs,bench_restart_ns,1029.1
isonoe_pcs,bench_rx_gbps,849.96
isonoe_pcs,bench_tx_gbps,849.96
isonoe_pcs,bench_wake_ns,960.1
isonoe_pcs,cell_area_um2,5481.15
isonoe_pcs,core_area_um2,97171
isonoe_pcs,die_area_um2,97438.7
isonoe_pcs,excepted_endpoints,740
isonoe_pcs,exceptions,23
isonoe_pcs,hold_slack_ns,0.000118
isonoe_pcs,max_delays_ns,12.1459
isonoe_pcs,period_ns,0.941176
isonoe_pcs,power_mw,311.641
isonoe_pcs,setup_slack_ns,0.010263
isonoe_pcs,synth_cells,28097
isonoe_pcs,timed_endpoints,35955
isonoe_pcs,wire_length_um,504081
pcs_lane,bench_load_from_ns,3104.5
pcs_lane,bench_load_to_ns,6104.5
pcs_lane,bench_quiet_from_ns,1106.3
pcs_lane,bench_quiet_to_ns,3106.6
pcs_lane,bench_restart_ns,1029.1
pcs_lane,bench_rx_gbps,849.96
pcs_lane,bench_tx_gbps,849.96
pcs_lane,bench_wake_ns,960.1
pcs_lane,cell_area_um2,6084.04
pcs_lane,core_area_um2,8949.67
pcs_lane,die_area_um2,8981.98
pcs_lane,excepted_endpoints,1392
pcs_lane,exceptions,25
pcs_lane,hold_slack_ns,0.007365
pcs_lane,max_delays_ns,2.14588
pcs_lane,period_ns,0.941176
pcs_lane,power_mw,20.186
pcs_lane,setup_slack_ns,0.006324
pcs_lane,synth_cells,38119
pcs_lane,timed_endpoints,24814
pcs_lane,wire_length_um,178887
