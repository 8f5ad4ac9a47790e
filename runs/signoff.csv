name,figure,value
dlu_top,bench_bounds_per_cycle,1
dlu_top,bench_max_latency_cycles,61
dlu_top,bench_traffic_end_ns,11513.2
dlu_top,bench_traffic_start_ns,6290.8
dlu_top,cell_area_um2,3038.38
dlu_top,core_area_um2,92292.7
dlu_top,die_area_um2,93449.1
dlu_top,excepted_endpoints,2063
dlu_top,exceptions,20
dlu_top,hold_slack_ns,0.008084
dlu_top,max_delays_ns,13.75
dlu_top,period_ns,1.25
dlu_top,power_mw,91.3715
dlu_top,setup_slack_ns,0.030049
dlu_top,synth_cells,14221
dlu_top,timed_endpoints,20399
dlu_top,wire_length_um,216219
dlu_walk,bench_bounds_per_cycle,1
dlu_walk,bench_max_latency_cycles,61
dlu_walk,bench_traffic_end_ns,11513.2
dlu_walk,bench_traffic_start_ns,6290.8
dlu_walk,cell_area_um2,4015.27
dlu_walk,core_area_um2,18042.2
dlu_walk,die_area_um2,18639.7
dlu_walk,excepted_endpoints,0
dlu_walk,exceptions,4
dlu_walk,hold_slack_ns,0.006522
dlu_walk,period_ns,1.25
dlu_walk,power_mw,19.468
dlu_walk,setup_slack_ns,0.070588
dlu_walk,synth_cells,26003
dlu_walk,timed_endpoints,20050
dlu_walk,wire_length_um,241725
