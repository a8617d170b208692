name,figure,value
tdec,bench_frame_cycles,21494
tdec,bench_latency_cycles,21498
tdec,bench_start_to_output_cycles,21495
tdec,cell_area_um2,11021.2
tdec,core_area_um2,27627.9
tdec,die_area_um2,28370.4
tdec,excepted_endpoints,0
tdec,exceptions,1
tdec,hold_slack_ns,0.009195
tdec,period_ns,1
tdec,power_mw,44.7734
tdec,setup_slack_ns,0.010789
tdec,standard_cell_power_mw,8.98334
tdec,synth_cells,59492
tdec,timed_endpoints,84647
tdec,wire_length_um,337223
