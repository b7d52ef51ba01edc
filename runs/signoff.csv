name,figure,value
ctp,bench_crossing_cycles,25
ctp,bench_latency_cycles,66
ctp,bench_latency_spread_cycles,0
ctp,bench_workload_end_ns,11861
ctp,bench_workload_start_ns,6580
ctp,cell_area_um2,3814.16
ctp,core_area_um2,32042.4
ctp,die_area_um2,41340.9
ctp,excepted_endpoints,2332
ctp,exceptions,14
ctp,hold_slack_ns,0.002496
ctp,latency_run_spread_cycles,0
ctp,max_delays_ns,5
ctp,own_power_mw,4.41249
ctp,period_ns,0.998
ctp,placed_cells_of_release_1_3,24401
ctp,power_mw,39.0623
ctp,setup_slack_ns,0.020711
ctp,shift_setup_slack_ns,4.47844
ctp,synth_cells,18008
ctp,timed_endpoints,26988
ctp,wire_length_um,422227
ctp_tile,bench_crossing_cycles,25
ctp_tile,bench_latency_cycles,66
ctp_tile,bench_latency_spread_cycles,0
ctp_tile,bench_workload_end_ns,11861
ctp_tile,bench_workload_start_ns,6580
ctp_tile,cell_area_um2,1442.06
ctp_tile,core_area_um2,2455.62
ctp_tile,die_area_um2,2699.28
ctp_tile,excepted_endpoints,1608
ctp_tile,exceptions,6
ctp_tile,hold_slack_ns,0.010564
ctp_tile,max_delays_ns,5
ctp_tile,period_ns,0.998
ctp_tile,power_mw,0.914716
ctp_tile,setup_slack_ns,0.044415
ctp_tile,shift_setup_slack_ns,4.72436
ctp_tile,synth_cells,7955
ctp_tile,timed_endpoints,7680
ctp_tile,wire_length_um,38722.1
