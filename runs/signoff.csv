name,figure,value
fde,bench_block_cycles,256
fde,bench_track_latency_cycles,1142
fde,cell_area_um2,11549
fde,core_area_um2,24863
fde,die_area_um2,25548.8
fde,excepted_endpoints,342
fde,exceptions,8
fde,hold_slack_ns,0.007559
fde,max_delays_ns,0.888
fde,period_ns,0.888
fde,power_mw,88.2607
fde,setup_slack_ns,0.028803
fde,synth_cells,59442
fde,timed_endpoints,88163
fde,wire_length_um,332856
fde_corners,bench_block_cycles,256
fde_corners,bench_track_latency_cycles,1142
fde_corners,cell_area_um2,11771.9
fde_corners,core_area_um2,24863
fde_corners,die_area_um2,25548.8
fde_corners,excepted_endpoints,346
fde_corners,exceptions,8
fde_corners,hold_slack_ns,0.008459
fde_corners,max_delays_ns,0.888
fde_corners,period_ns,0.888
fde_corners,power_mw,56.1942
fde_corners,setup_slack_ns,0.007729
fde_corners,synth_cells,60575
fde_corners,timed_endpoints,89106
fde_corners,wire_length_um,343271
fde_eco,bench_block_cycles,256
fde_eco,bench_track_latency_cycles,1142
fde_eco,cell_area_um2,11549
fde_eco,core_area_um2,24863
fde_eco,die_area_um2,25548.8
fde_eco,excepted_endpoints,342
fde_eco,exceptions,8
fde_eco,hold_slack_ns,0.009038
fde_eco,max_delays_ns,0.888
fde_eco,period_ns,0.888
fde_eco,power_mw,87.7499
fde_eco,setup_slack_ns,0.013766
fde_eco,synth_cells,59442
fde_eco,timed_endpoints,88163
fde_eco,wire_length_um,332856
fde_gated,bench_block_cycles,256
fde_gated,bench_track_latency_cycles,1142
fde_gated,cell_area_um2,11692
fde_gated,core_area_um2,24863
fde_gated,die_area_um2,25548.8
fde_gated,excepted_endpoints,346
fde_gated,exceptions,8
fde_gated,hold_slack_ns,0.007848
fde_gated,max_delays_ns,0.888
fde_gated,period_ns,0.888
fde_gated,power_mw,35.0614
fde_gated,setup_slack_ns,0.015104
fde_gated,synth_cells,60353
fde_gated,timed_endpoints,89088
fde_gated,wire_length_um,332727
fde_grid,bench_block_cycles,256
fde_grid,bench_track_latency_cycles,1142
fde_grid,cell_area_um2,11947.4
fde_grid,core_area_um2,24863
fde_grid,die_area_um2,25548.8
fde_grid,excepted_endpoints,346
fde_grid,exceptions,8
fde_grid,hold_slack_ns,0.009452
fde_grid,max_delays_ns,0.888
fde_grid,period_ns,0.888
fde_grid,power_mw,56.0487
fde_grid,setup_slack_ns,0.010596
fde_grid,synth_cells,60575
fde_grid,timed_endpoints,89106
fde_grid,wire_length_um,335518
fde_mends,bench_block_cycles,256
fde_mends,bench_track_latency_cycles,1142
fde_mends,cell_area_um2,12008.9
fde_mends,core_area_um2,24863
fde_mends,die_area_um2,25548.8
fde_mends,excepted_endpoints,356
fde_mends,exceptions,8
fde_mends,hold_slack_ns,0.00689
fde_mends,max_delays_ns,0.888
fde_mends,period_ns,0.888
fde_mends,power_mw,56.1518
fde_mends,setup_slack_ns,0.014068
fde_mends,synth_cells,60872
fde_mends,timed_endpoints,90017
fde_mends,wire_length_um,341384
fde_words,bench_block_cycles,256
fde_words,bench_track_latency_cycles,1142
fde_words,cell_area_um2,11771.9
fde_words,core_area_um2,24863
fde_words,die_area_um2,25548.8
fde_words,excepted_endpoints,346
fde_words,exceptions,8
fde_words,hold_slack_ns,0.008459
fde_words,max_delays_ns,0.888
fde_words,period_ns,0.888
fde_words,power_mw,56.1942
fde_words,setup_slack_ns,0.015255
fde_words,synth_cells,60575
fde_words,timed_endpoints,89106
fde_words,wire_length_um,343271
