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
ctp,hold_slack_ns,0.003343
ctp,latency_run_spread_cycles,0
ctp,max_delays_ns,5
ctp,own_power_mw,4.41278
ctp,period_ns,0.998
ctp,power_mw,39.0626
ctp,setup_slack_ns,0.020712
ctp,shift_setup_slack_ns,4.47844
ctp,synth_cells,18007
ctp,timed_endpoints,26988
ctp,wire_length_um,422453
ctp_1_3,bench_crossing_cycles,25
ctp_1_3,bench_latency_cycles,66
ctp_1_3,bench_latency_spread_cycles,0
ctp_1_3,bench_workload_end_ns,11861
ctp_1_3,bench_workload_start_ns,6580
ctp_1_3,cell_area_um2,3771
ctp_1_3,core_area_um2,32042.4
ctp_1_3,die_area_um2,41340.9
ctp_1_3,excepted_endpoints,2332
ctp_1_3,exceptions,14
ctp_1_3,hold_slack_ns,0.002496
ctp_1_3,latency_run_spread_cycles,0
ctp_1_3,max_delays_ns,5
ctp_1_3,own_power_mw,4.41192
ctp_1_3,period_ns,0.998
ctp_1_3,power_mw,39.0603
ctp_1_3,setup_slack_ns,0.020712
ctp_1_3,synth_cells,18008
ctp_1_3,timed_endpoints,26988
ctp_1_3,wire_length_um,422074
ctp_1_4,bench_crossing_cycles,25
ctp_1_4,bench_latency_cycles,66
ctp_1_4,bench_latency_spread_cycles,0
ctp_1_4,bench_workload_end_ns,11861
ctp_1_4,bench_workload_start_ns,6580
ctp_1_4,cell_area_um2,3814.16
ctp_1_4,core_area_um2,32042.4
ctp_1_4,die_area_um2,41340.9
ctp_1_4,excepted_endpoints,2332
ctp_1_4,exceptions,14
ctp_1_4,hold_slack_ns,0.002496
ctp_1_4,latency_run_spread_cycles,0
ctp_1_4,max_delays_ns,5
ctp_1_4,own_power_mw,4.41249
ctp_1_4,period_ns,0.998
ctp_1_4,placed_cells_of_release_1_3,24401
ctp_1_4,power_mw,39.0623
ctp_1_4,setup_slack_ns,0.020711
ctp_1_4,shift_setup_slack_ns,4.47844
ctp_1_4,synth_cells,18008
ctp_1_4,timed_endpoints,26988
ctp_1_4,wire_length_um,422227
ctp_1_7,bench_crossing_cycles,25
ctp_1_7,bench_latency_cycles,66
ctp_1_7,bench_latency_spread_cycles,0
ctp_1_7,bench_workload_end_ns,11861
ctp_1_7,bench_workload_start_ns,6580
ctp_1_7,cell_area_um2,3835.71
ctp_1_7,core_area_um2,32042.4
ctp_1_7,die_area_um2,41340.9
ctp_1_7,excepted_endpoints,2332
ctp_1_7,exceptions,14
ctp_1_7,hold_slack_ns,0.007655
ctp_1_7,latency_run_spread_cycles,0
ctp_1_7,max_delays_ns,5
ctp_1_7,own_power_mw,4.44697
ctp_1_7,period_ns,0.998
ctp_1_7,power_mw,39.0976
ctp_1_7,setup_slack_ns,0.050362
ctp_1_7,shift_setup_slack_ns,4.51587
ctp_1_7,synth_cells,18079
ctp_1_7,timed_endpoints,27000
ctp_1_7,wire_length_um,399835
ctp_950,bench_crossing_cycles,25
ctp_950,bench_latency_cycles,66
ctp_950,bench_latency_spread_cycles,0
ctp_950,bench_workload_end_ns,11566
ctp_950,bench_workload_start_ns,6539
ctp_950,cell_area_um2,3775.08
ctp_950,core_area_um2,32042.4
ctp_950,die_area_um2,41340.9
ctp_950,excepted_endpoints,2332
ctp_950,exceptions,14
ctp_950,hold_slack_ns,0.008332
ctp_950,latency_run_spread_cycles,0
ctp_950,max_delays_ns,5
ctp_950,period_ns,0.95
ctp_950,power_mw,39.7082
ctp_950,setup_slack_ns,0.048209
ctp_950,shift_setup_slack_ns,4.51939
ctp_950,synth_cells,18064
ctp_950,timed_endpoints,27000
ctp_950,wire_length_um,386026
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
ctp_tile_1_1,bench_crossing_cycles,25
ctp_tile_1_1,bench_latency_cycles,66
ctp_tile_1_1,bench_latency_spread_cycles,0
ctp_tile_1_1,bench_workload_end_ns,11861
ctp_tile_1_1,bench_workload_start_ns,6580
ctp_tile_1_1,cell_area_um2,1425.44
ctp_tile_1_1,core_area_um2,2455.62
ctp_tile_1_1,die_area_um2,2699.28
ctp_tile_1_1,excepted_endpoints,1608
ctp_tile_1_1,exceptions,6
ctp_tile_1_1,hold_slack_ns,0.010564
ctp_tile_1_1,max_delays_ns,5
ctp_tile_1_1,period_ns,0.998
ctp_tile_1_1,power_mw,0.914538
ctp_tile_1_1,setup_slack_ns,0.044422
ctp_tile_1_1,synth_cells,7955
ctp_tile_1_1,timed_endpoints,7680
ctp_tile_1_1,wire_length_um,38665
ctp_tile_950,bench_crossing_cycles,25
ctp_tile_950,bench_latency_cycles,66
ctp_tile_950,bench_latency_spread_cycles,0
ctp_tile_950,bench_workload_end_ns,11566
ctp_tile_950,bench_workload_start_ns,6539
ctp_tile_950,cell_area_um2,1437.41
ctp_tile_950,core_area_um2,2455.62
ctp_tile_950,die_area_um2,2699.28
ctp_tile_950,excepted_endpoints,1608
ctp_tile_950,exceptions,6
ctp_tile_950,hold_slack_ns,0.007461
ctp_tile_950,max_delays_ns,5
ctp_tile_950,period_ns,0.95
ctp_tile_950,power_mw,0.911776
ctp_tile_950,setup_slack_ns,0.01735
ctp_tile_950,shift_setup_slack_ns,4.70613
ctp_tile_950,synth_cells,7969
ctp_tile_950,timed_endpoints,7680
ctp_tile_950,wire_length_um,38870.8
