name,figure,value
foglia_spp,bench_cycles,5644
foglia_spp,bench_events_per_kcycle,1000
foglia_spp,bench_slice_events_per_kcycle,500
foglia_spp,bench_workload_from_ns,729
foglia_spp,bench_workload_to_ns,3229
foglia_spp,cell_area_um2,4441.14
foglia_spp,core_area_um2,27606.6
foglia_spp,die_area_um2,81954.1
foglia_spp,excepted_endpoints,2852
foglia_spp,exceptions,10
foglia_spp,hold_slack_ns,0.011376
foglia_spp,max_delays_ns,17.65
foglia_spp,period_ns,1.25
foglia_spp,power_mw,97.7456
foglia_spp,setup_slack_ns,0.131016
foglia_spp,synth_cells,17001
foglia_spp,timed_endpoints,54153
foglia_spp,wire_length_um,497766
foglia_spp_1000,bench_cycles,5644
foglia_spp_1000,bench_events_per_kcycle,1000
foglia_spp_1000,bench_slice_events_per_kcycle,500
foglia_spp_1000,bench_workload_from_ns,583
foglia_spp_1000,bench_workload_to_ns,2583
foglia_spp_1000,cell_area_um2,4533.83
foglia_spp_1000,core_area_um2,27606.6
foglia_spp_1000,die_area_um2,81954.1
foglia_spp_1000,excepted_endpoints,2854
foglia_spp_1000,exceptions,10
foglia_spp_1000,hold_slack_ns,0.011007
foglia_spp_1000,max_delays_ns,17.4
foglia_spp_1000,period_ns,1
foglia_spp_1000,power_mw,121.102
foglia_spp_1000,setup_slack_ns,0.032644
foglia_spp_1000,synth_cells,17210
foglia_spp_1000,timed_endpoints,54154
foglia_spp_1000,wire_length_um,497913
foglia_spp_eco,bench_cycles,5644
foglia_spp_eco,bench_events_per_kcycle,1000
foglia_spp_eco,bench_slice_events_per_kcycle,500
foglia_spp_eco,bench_workload_from_ns,729
foglia_spp_eco,bench_workload_to_ns,3229
foglia_spp_eco,cell_area_um2,4441.14
foglia_spp_eco,core_area_um2,27606.6
foglia_spp_eco,die_area_um2,81954.1
foglia_spp_eco,excepted_endpoints,2852
foglia_spp_eco,exceptions,10
foglia_spp_eco,hold_slack_ns,0.011376
foglia_spp_eco,max_delays_ns,17.65
foglia_spp_eco,period_ns,1.25
foglia_spp_eco,power_mw,97.7447
foglia_spp_eco,setup_slack_ns,0.131016
foglia_spp_eco,synth_cells,17020
foglia_spp_eco,timed_endpoints,54153
foglia_spp_eco,wire_length_um,497853
spp_slice,bench_cycles,5644
spp_slice,bench_events_per_kcycle,1000
spp_slice,bench_slice_events_per_kcycle,500
spp_slice,bench_workload_from_ns,729
spp_slice,bench_workload_to_ns,3229
spp_slice,cell_area_um2,3014.63
spp_slice,core_area_um2,11795.1
spp_slice,die_area_um2,12282
spp_slice,excepted_endpoints,0
spp_slice,exceptions,2
spp_slice,hold_slack_ns,0.010874
spp_slice,period_ns,1.25
spp_slice,power_mw,17.9749
spp_slice,setup_slack_ns,0.115262
spp_slice,synth_cells,12699
spp_slice,timed_endpoints,33720
spp_slice,wire_length_um,118183
spp_slice_1000,bench_cycles,5644
spp_slice_1000,bench_events_per_kcycle,1000
spp_slice_1000,bench_slice_events_per_kcycle,500
spp_slice_1000,bench_workload_from_ns,583
spp_slice_1000,bench_workload_to_ns,2583
spp_slice_1000,cell_area_um2,3005.14
spp_slice_1000,core_area_um2,11795.1
spp_slice_1000,die_area_um2,12282
spp_slice_1000,excepted_endpoints,0
spp_slice_1000,exceptions,2
spp_slice_1000,hold_slack_ns,0.010219
spp_slice_1000,period_ns,1
spp_slice_1000,power_mw,22.2876
spp_slice_1000,setup_slack_ns,0.058544
spp_slice_1000,synth_cells,12411
spp_slice_1000,timed_endpoints,33720
spp_slice_1000,wire_length_um,116881
spp_slice_eco,bench_cycles,5644
spp_slice_eco,bench_events_per_kcycle,1000
spp_slice_eco,bench_slice_events_per_kcycle,500
spp_slice_eco,bench_workload_from_ns,729
spp_slice_eco,bench_workload_to_ns,3229
spp_slice_eco,cell_area_um2,2912.02
spp_slice_eco,core_area_um2,11795.1
spp_slice_eco,die_area_um2,12282
spp_slice_eco,excepted_endpoints,0
spp_slice_eco,exceptions,2
spp_slice_eco,hold_slack_ns,0.010849
spp_slice_eco,period_ns,1.25
spp_slice_eco,power_mw,17.8458
spp_slice_eco,setup_slack_ns,0.093155
spp_slice_eco,synth_cells,12699
spp_slice_eco,timed_endpoints,33600
spp_slice_eco,wire_length_um,115052
