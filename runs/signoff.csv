name,figure,value
dce_slice,bench_idle_end_ns,19384
dce_slice,bench_idle_start_ns,19028
dce_slice,bench_latency_cycles,9
dce_slice,bench_pixels_per_cycle,512
dce_slice,bench_slice_latency_cycles,7
dce_slice,bench_workload_end_ns,18926
dce_slice,bench_workload_start_ns,18287
dce_slice,cell_area_um2,3856.99
dce_slice,core_area_um2,19830.7
dce_slice,die_area_um2,20481.1
dce_slice,excepted_endpoints,0
dce_slice,exceptions,3
dce_slice,hold_slack_ns,0.003175
dce_slice,period_ns,0.889
dce_slice,power_mw,24.1696
dce_slice,setup_slack_ns,0.010761
dce_slice,synth_cells,23819
dce_slice,timed_endpoints,24421
dce_slice,wire_length_um,285452
dce_top,bench_idle_end_ns,19384
dce_top,bench_idle_start_ns,19028
dce_top,bench_latency_cycles,9
dce_top,bench_pixels_per_cycle,512
dce_top,bench_slice_latency_cycles,7
dce_top,bench_workload_end_ns,18926
dce_top,bench_workload_start_ns,18287
dce_top,cell_area_um2,5617.66
dce_top,core_area_um2,235455
dce_top,die_area_um2,237548
dce_top,excepted_endpoints,116
dce_top,exceptions,9
dce_top,hold_slack_ns,0.000567
dce_top,max_delays_ns,0.889
dce_top,period_ns,0.889
dce_top,power_mw,203.166
dce_top,setup_slack_ns,0.015117
dce_top,synth_cells,17708
dce_top,timed_endpoints,44601
dce_top,wire_length_um,968511
