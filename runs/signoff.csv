name,figure,value
replay_engine,bench_burst_writes_per_1000_cycles,4000
replay_engine,bench_first_beat_cycles,8
replay_engine,bench_restore_cycles,285
replay_engine,bench_sustained_writes_per_1000_cycles,129
replay_engine,cell_area_um2,11050.3
replay_engine,core_area_um2,37378.9
replay_engine,die_area_um2,39104
replay_engine,excepted_endpoints,6897
replay_engine,exceptions,12
replay_engine,hold_slack_ns,0.005375
replay_engine,max_delays_ns,1.176
replay_engine,period_ns,1.176
replay_engine,power_mw,43.1117
replay_engine,setup_slack_ns,0.0072
replay_engine,synth_cells,61703
replay_engine,timed_endpoints,46072
replay_engine,wire_length_um,617202
