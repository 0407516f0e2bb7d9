name,figure,value
slice-a,bench_lanes,8
slice-a,bench_load_cycles,256
slice-a,bench_pass_cycles,128
slice-a,bench_turnaround_cycles,10
slice-a,cell_area_um2,2999.92
slice-a,core_area_um2,14808.6
slice-a,die_area_um2,15078.1
slice-a,excepted_endpoints,0
slice-a,exceptions,2
slice-a,hold_slack_ns,0.012025
slice-a,period_ns,0.889
slice-a,power_mw,55.0898
slice-a,setup_slack_ns,0.059832
slice-a,synth_cells,16491
slice-a,timed_endpoints,19120
slice-a,wire_length_um,230927
