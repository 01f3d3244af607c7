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
