name,figure,value
epie_engine-base,bench_cycles_per_position,4096
epie_engine-base,bench_lanes,4
epie_engine-base,bench_release_cycles,13
epie_engine-base,cell_area_um2,8367.36
epie_engine-base,core_area_um2,355476
epie_engine-base,die_area_um2,355507
epie_engine-base,excepted_endpoints,720
epie_engine-base,exceptions,11
epie_engine-base,hold_slack_ns,0.000872
epie_engine-base,max_delays_ns,44.4257
epie_engine-base,period_ns,0.7407
epie_engine-base,position_lane_cycles,16384
epie_engine-base,power_mw,769.39
epie_engine-base,setup_slack_ns,0.000596
epie_engine-base,synth_cells,37986
epie_engine-base,timed_endpoints,45833
epie_engine-base,wire_length_um,910057
epie_engine-revision,bench_cycles_per_position,4096
epie_engine-revision,bench_lanes,4
epie_engine-revision,bench_release_cycles,13
epie_engine-revision,cell_area_um2,8407.78
epie_engine-revision,core_area_um2,327006
epie_engine-revision,die_area_um2,327036
epie_engine-revision,excepted_endpoints,720
epie_engine-revision,exceptions,11
epie_engine-revision,hold_slack_ns,0.001419
epie_engine-revision,max_delays_ns,44.4257
epie_engine-revision,period_ns,0.7407
epie_engine-revision,position_lane_cycles,16384
epie_engine-revision,power_mw,769.31
epie_engine-revision,setup_slack_ns,0.005062
epie_engine-revision,synth_cells,37986
epie_engine-revision,timed_endpoints,45833
epie_engine-revision,wire_length_um,908222
obj_tile-base,bench_cycles_per_position,4096
obj_tile-base,bench_lanes,4
obj_tile-base,bench_release_cycles,13
obj_tile-base,cell_area_um2,4478.36
obj_tile-base,core_area_um2,48919.1
obj_tile-base,die_area_um2,48960
obj_tile-base,excepted_endpoints,6
obj_tile-base,exceptions,3
obj_tile-base,hold_slack_ns,0.010266
obj_tile-base,period_ns,0.7407
obj_tile-base,power_mw,121.222
obj_tile-base,setup_slack_ns,0.006376
obj_tile-base,synth_cells,25401
obj_tile-base,timed_endpoints,22632
obj_tile-base,wire_length_um,603938
obj_tile-revision,bench_cycles_per_position,4096
obj_tile-revision,bench_lanes,4
obj_tile-revision,bench_release_cycles,13
obj_tile-revision,cell_area_um2,4439.86
obj_tile-revision,core_area_um2,44383.6
obj_tile-revision,die_area_um2,44424
obj_tile-revision,excepted_endpoints,6
obj_tile-revision,exceptions,3
obj_tile-revision,hold_slack_ns,0.006369
obj_tile-revision,period_ns,0.7407
obj_tile-revision,power_mw,121.178
obj_tile-revision,setup_slack_ns,0.004588
obj_tile-revision,synth_cells,25401
obj_tile-revision,timed_endpoints,22632
obj_tile-revision,wire_length_um,645233
spectral-base,bench_cycles_per_position,4096
spectral-base,bench_lanes,4
spectral-base,bench_release_cycles,13
spectral-base,cell_area_um2,16050.5
spectral-base,core_area_um2,83660
spectral-base,die_area_um2,83721.6
spectral-base,excepted_endpoints,26
spectral-base,exceptions,3
spectral-base,hold_slack_ns,0.00722
spectral-base,period_ns,0.7407
spectral-base,power_mw,220.725
spectral-base,setup_slack_ns,0.001257
spectral-base,synth_cells,97763
spectral-base,timed_endpoints,79168
spectral-base,wire_length_um,1.17564e+06
spectral-revision,bench_cycles_per_position,4096
spectral-revision,bench_lanes,4
spectral-revision,bench_release_cycles,13
spectral-revision,cell_area_um2,16020.7
spectral-revision,core_area_um2,75903.5
spectral-revision,die_area_um2,75965
spectral-revision,excepted_endpoints,26
spectral-revision,exceptions,3
spectral-revision,hold_slack_ns,0.001795
spectral-revision,period_ns,0.7407
spectral-revision,power_mw,219.96
spectral-revision,setup_slack_ns,0.011383
spectral-revision,synth_cells,97763
spectral-revision,timed_endpoints,79168
spectral-revision,wire_length_um,1.16958e+06
