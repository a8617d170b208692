name,figure,value
tdec,bench_frame_cycles,21494
tdec,bench_latency_cycles,21498
tdec,bench_start_to_output_cycles,21495
tdec,cell_area_um2,10900.9
tdec,core_area_um2,27542.8
tdec,die_area_um2,28284.3
tdec,excepted_endpoints,0
tdec,exceptions,2
tdec,hold_slack_ns,-0.005485
tdec,period_ns,1
tdec,power_mw,67.3188
tdec,setup_slack_ns,0.029119
tdec,synth_cells,63644
tdec,timed_endpoints,67522
tdec,wire_length_um,338101
