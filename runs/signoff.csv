name,figure,value
ctp,bench_crossing_cycles,25
ctp,bench_latency_cycles,66
ctp,bench_latency_spread_cycles,0
ctp,bench_workload_end_ns,11861
ctp,bench_workload_start_ns,6580
ctp,cell_area_um2,3771
ctp,core_area_um2,32042.4
ctp,die_area_um2,41340.9
ctp,excepted_endpoints,2332
ctp,exceptions,14
ctp,hold_slack_ns,0.002496
ctp,latency_run_spread_cycles,0
ctp,max_delays_ns,5
ctp,own_power_mw,4.41192
ctp,period_ns,0.998
ctp,power_mw,39.0603
ctp,setup_slack_ns,0.020712
ctp,synth_cells,18008
ctp,timed_endpoints,26988
ctp,wire_length_um,422074
ctp_tile,bench_crossing_cycles,25
ctp_tile,bench_latency_cycles,66
ctp_tile,bench_latency_spread_cycles,0
ctp_tile,bench_workload_end_ns,11861
ctp_tile,bench_workload_start_ns,6580
ctp_tile,cell_area_um2,1424.92
ctp_tile,core_area_um2,2455.62
ctp_tile,die_area_um2,2699.28
ctp_tile,excepted_endpoints,1608
ctp_tile,exceptions,6
ctp_tile,hold_slack_ns,0.010564
ctp_tile,max_delays_ns,5
ctp_tile,period_ns,0.998
ctp_tile,power_mw,0.916114
ctp_tile,setup_slack_ns,0.044422
ctp_tile,synth_cells,7973
ctp_tile,timed_endpoints,7680
ctp_tile,wire_length_um,38656.4
