name,figure,value
slice-a,bench_lanes,8
slice-a,bench_load_cycles,256
slice-a,bench_pass_cycles,128
slice-a,bench_turnaround_cycles,10
slice-a,cell_area_um2,2875.57
slice-a,core_area_um2,14808.6
slice-a,die_area_um2,15078.1
slice-a,excepted_endpoints,0
slice-a,exceptions,2
slice-a,hold_slack_ns,0.012068
slice-a,period_ns,0.889
slice-a,power_mw,55.8584
slice-a,setup_slack_ns,0.0551
slice-a,synth_cells,16491
slice-a,timed_endpoints,19120
slice-a,wire_length_um,231560
slice-a-eco1,bench_lanes,8
slice-a-eco1,bench_load_cycles,256
slice-a-eco1,bench_pass_cycles,128
slice-a-eco1,bench_turnaround_cycles,10
slice-a-eco1,cell_area_um2,2878.09
slice-a-eco1,core_area_um2,14808.6
slice-a-eco1,die_area_um2,15078.1
slice-a-eco1,excepted_endpoints,0
slice-a-eco1,exceptions,2
slice-a-eco1,hold_slack_ns,0.012068
slice-a-eco1,period_ns,0.889
slice-a-eco1,power_mw,55.8268
slice-a-eco1,setup_slack_ns,0.0551
slice-a-eco1,synth_cells,16473
slice-a-eco1,timed_endpoints,19120
slice-a-eco1,wire_length_um,231656
slice-a-eco2,bench_lanes,8
slice-a-eco2,bench_load_cycles,256
slice-a-eco2,bench_pass_cycles,128
slice-a-eco2,bench_turnaround_cycles,10
slice-a-eco2,cell_area_um2,2879.94
slice-a-eco2,core_area_um2,14808.6
slice-a-eco2,die_area_um2,15078.1
slice-a-eco2,excepted_endpoints,0
slice-a-eco2,exceptions,2
slice-a-eco2,hold_slack_ns,0.012068
slice-a-eco2,period_ns,0.889
slice-a-eco2,power_mw,55.8281
slice-a-eco2,setup_slack_ns,0.055244
slice-a-eco2,synth_cells,16462
slice-a-eco2,timed_endpoints,19124
slice-a-eco2,wire_length_um,232298
slice-b,bench_inlist_pass_cycles,128
slice-b,bench_lanes,8
slice-b,bench_load_cycles,256
slice-b,bench_pass_cycles,128
slice-b,bench_turnaround_cycles,10
slice-b,cell_area_um2,3117.04
slice-b,core_area_um2,14808.6
slice-b,die_area_um2,15078.1
slice-b,excepted_endpoints,0
slice-b,exceptions,2
slice-b,hold_slack_ns,0.012094
slice-b,period_ns,0.889
slice-b,power_mw,55.9776
slice-b,setup_slack_ns,0.053071
slice-b,synth_cells,18015
slice-b,timed_endpoints,19988
slice-b,wire_length_um,250865
slice-b-eco1,bench_inlist_pass_cycles,128
slice-b-eco1,bench_lanes,8
slice-b-eco1,bench_load_cycles,256
slice-b-eco1,bench_pass_cycles,128
slice-b-eco1,bench_turnaround_cycles,10
slice-b-eco1,cell_area_um2,3119.57
slice-b-eco1,core_area_um2,14808.6
slice-b-eco1,die_area_um2,15078.1
slice-b-eco1,excepted_endpoints,0
slice-b-eco1,exceptions,2
slice-b-eco1,hold_slack_ns,0.012094
slice-b-eco1,period_ns,0.889
slice-b-eco1,power_mw,55.9437
slice-b-eco1,setup_slack_ns,0.050776
slice-b-eco1,synth_cells,17982
slice-b-eco1,timed_endpoints,19988
slice-b-eco1,wire_length_um,251079
slice-b-eco2,bench_inlist_pass_cycles,128
slice-b-eco2,bench_lanes,8
slice-b-eco2,bench_load_cycles,256
slice-b-eco2,bench_pass_cycles,128
slice-b-eco2,bench_turnaround_cycles,10
slice-b-eco2,cell_area_um2,3121.42
slice-b-eco2,core_area_um2,14808.6
slice-b-eco2,die_area_um2,15078.1
slice-b-eco2,excepted_endpoints,0
slice-b-eco2,exceptions,2
slice-b-eco2,hold_slack_ns,0.012094
slice-b-eco2,period_ns,0.889
slice-b-eco2,power_mw,55.9451
slice-b-eco2,setup_slack_ns,0.051699
slice-b-eco2,synth_cells,17958
slice-b-eco2,timed_endpoints,19992
slice-b-eco2,wire_length_um,251812
slice-b-lp,bench_inlist_pass_cycles,128
slice-b-lp,bench_lanes,8
slice-b-lp,bench_load_cycles,256
slice-b-lp,bench_pass_cycles,128
slice-b-lp,bench_turnaround_cycles,10
slice-b-lp,cell_area_um2,3139.57
slice-b-lp,core_area_um2,14808.6
slice-b-lp,die_area_um2,15078.1
slice-b-lp,excepted_endpoints,0
slice-b-lp,exceptions,2
slice-b-lp,hold_slack_ns,0.01202
slice-b-lp,period_ns,0.889
slice-b-lp,power_mw,32.3266
slice-b-lp,setup_slack_ns,0.040104
slice-b-lp,synth_cells,18062
slice-b-lp,timed_endpoints,20328
slice-b-lp,wire_length_um,250375
slice-b-lp-eco2,bench_inlist_pass_cycles,128
slice-b-lp-eco2,bench_lanes,8
slice-b-lp-eco2,bench_load_cycles,256
slice-b-lp-eco2,bench_pass_cycles,128
slice-b-lp-eco2,bench_turnaround_cycles,10
slice-b-lp-eco2,cell_area_um2,3141.42
slice-b-lp-eco2,core_area_um2,14808.6
slice-b-lp-eco2,die_area_um2,15078.1
slice-b-lp-eco2,excepted_endpoints,0
slice-b-lp-eco2,exceptions,2
slice-b-lp-eco2,hold_slack_ns,0.01202
slice-b-lp-eco2,period_ns,0.889
slice-b-lp-eco2,power_mw,32.3276
slice-b-lp-eco2,setup_slack_ns,0.040397
slice-b-lp-eco2,synth_cells,18319
slice-b-lp-eco2,timed_endpoints,20332
slice-b-lp-eco2,wire_length_um,251024
top-a,bench_lanes,8
top-a,bench_load_cycles,256
top-a,bench_pass_cycles,128
top-a,bench_turnaround_cycles,10
top-a,cell_area_um2,4415.67
top-a,core_area_um2,171755
top-a,die_area_um2,172656
top-a,excepted_endpoints,4
top-a,exceptions,6
top-a,hold_slack_ns,0.005093
top-a,max_delays_ns,2.667
top-a,pass_throughput,1024
top-a,period_ns,0.889
top-a,power_mw,462.671
top-a,setup_slack_ns,0.018435
top-a,synth_cells,17971
top-a,timed_endpoints,35710
top-a,wire_length_um,620056
top-a-eco1,bench_lanes,8
top-a-eco1,bench_load_cycles,256
top-a-eco1,bench_pass_cycles,128
top-a-eco1,bench_turnaround_cycles,10
top-a-eco1,cell_area_um2,4456.77
top-a-eco1,core_area_um2,171755
top-a-eco1,die_area_um2,172656
top-a-eco1,excepted_endpoints,4
top-a-eco1,exceptions,6
top-a-eco1,hold_slack_ns,0.005093
top-a-eco1,max_delays_ns,2.667
top-a-eco1,pass_throughput,1024
top-a-eco1,period_ns,0.889
top-a-eco1,power_mw,462.852
top-a-eco1,setup_slack_ns,0.018417
top-a-eco1,synth_cells,18084
top-a-eco1,timed_endpoints,35814
top-a-eco1,wire_length_um,626599
top-a-eco2,bench_lanes,8
top-a-eco2,bench_load_cycles,256
top-a-eco2,bench_pass_cycles,128
top-a-eco2,bench_turnaround_cycles,10
top-a-eco2,cell_area_um2,4456.77
top-a-eco2,core_area_um2,171755
top-a-eco2,die_area_um2,172656
top-a-eco2,excepted_endpoints,4
top-a-eco2,exceptions,6
top-a-eco2,hold_slack_ns,0.005093
top-a-eco2,max_delays_ns,2.667
top-a-eco2,pass_throughput,1024
top-a-eco2,period_ns,0.889
top-a-eco2,power_mw,462.863
top-a-eco2,setup_slack_ns,0.018417
top-a-eco2,synth_cells,18084
top-a-eco2,timed_endpoints,35814
top-a-eco2,wire_length_um,626599
top-b,bench_inlist_pass_cycles,128
top-b,bench_lanes,8
top-b,bench_load_cycles,256
top-b,bench_pass_cycles,128
top-b,bench_turnaround_cycles,10
top-b,cell_area_um2,4974.42
top-b,core_area_um2,171755
top-b,die_area_um2,172656
top-b,excepted_endpoints,4
top-b,exceptions,6
top-b,hold_slack_ns,0.004816
top-b,inlist_pass_throughput,1024
top-b,max_delays_ns,2.667
top-b,pass_throughput,1024
top-b,period_ns,0.889
top-b,power_mw,465.192
top-b,setup_slack_ns,0.014114
top-b,synth_cells,20297
top-b,timed_endpoints,39186
top-b,wire_length_um,633702
top-b-eco1,bench_inlist_pass_cycles,128
top-b-eco1,bench_lanes,8
top-b-eco1,bench_load_cycles,256
top-b-eco1,bench_pass_cycles,128
top-b-eco1,bench_turnaround_cycles,10
top-b-eco1,cell_area_um2,5010.56
top-b-eco1,core_area_um2,171755
top-b-eco1,die_area_um2,172656
top-b-eco1,excepted_endpoints,4
top-b-eco1,exceptions,6
top-b-eco1,hold_slack_ns,0.004837
top-b-eco1,max_delays_ns,2.667
top-b-eco1,pass_throughput,1024
top-b-eco1,period_ns,0.889
top-b-eco1,power_mw,465.348
top-b-eco1,setup_slack_ns,0.013915
top-b-eco1,synth_cells,20450
top-b-eco1,timed_endpoints,39290
top-b-eco1,wire_length_um,640186
top-b-eco2,bench_inlist_pass_cycles,128
top-b-eco2,bench_lanes,8
top-b-eco2,bench_load_cycles,256
top-b-eco2,bench_pass_cycles,128
top-b-eco2,bench_turnaround_cycles,10
top-b-eco2,cell_area_um2,5010.56
top-b-eco2,core_area_um2,171755
top-b-eco2,die_area_um2,172656
top-b-eco2,excepted_endpoints,4
top-b-eco2,exceptions,6
top-b-eco2,hold_slack_ns,0.004837
top-b-eco2,max_delays_ns,2.667
top-b-eco2,pass_throughput,1024
top-b-eco2,period_ns,0.889
top-b-eco2,power_mw,465.359
top-b-eco2,setup_slack_ns,0.013915
top-b-eco2,synth_cells,20450
top-b-eco2,timed_endpoints,39290
top-b-eco2,wire_length_um,640186
top-b-lp,bench_inlist_pass_cycles,128
top-b-lp,bench_lanes,8
top-b-lp,bench_load_cycles,256
top-b-lp,bench_pass_cycles,128
top-b-lp,bench_turnaround_cycles,10
top-b-lp,cell_area_um2,5119.55
top-b-lp,core_area_um2,171755
top-b-lp,die_area_um2,172656
top-b-lp,excepted_endpoints,4
top-b-lp,exceptions,6
top-b-lp,hold_slack_ns,0.004471
top-b-lp,inlist_pass_throughput,1024
top-b-lp,max_delays_ns,2.667
top-b-lp,pass_throughput,1024
top-b-lp,period_ns,0.889
top-b-lp,power_mw,275.82
top-b-lp,setup_slack_ns,0.02086
top-b-lp,synth_cells,20313
top-b-lp,timed_endpoints,39300
top-b-lp,wire_length_um,637994
top-b-lp-eco2,bench_inlist_pass_cycles,128
top-b-lp-eco2,bench_lanes,8
top-b-lp-eco2,bench_load_cycles,256
top-b-lp-eco2,bench_pass_cycles,128
top-b-lp-eco2,bench_turnaround_cycles,10
top-b-lp-eco2,cell_area_um2,5119.55
top-b-lp-eco2,core_area_um2,171755
top-b-lp-eco2,die_area_um2,172656
top-b-lp-eco2,excepted_endpoints,4
top-b-lp-eco2,exceptions,6
top-b-lp-eco2,hold_slack_ns,0.004471
top-b-lp-eco2,inlist_pass_throughput,1024
top-b-lp-eco2,max_delays_ns,2.667
top-b-lp-eco2,pass_throughput,1024
top-b-lp-eco2,period_ns,0.889
top-b-lp-eco2,power_mw,275.827
top-b-lp-eco2,setup_slack_ns,0.02086
top-b-lp-eco2,synth_cells,20313
top-b-lp-eco2,timed_endpoints,39300
top-b-lp-eco2,wire_length_um,637994
