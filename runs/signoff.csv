name,figure,value
katsura_bf,bench_busy_cycles,1024
katsura_bf,bench_busy_end_ns,752938
katsura_bf,bench_busy_start_ns,144938
katsura_bf,bench_cycles,107722
katsura_bf,bench_cycles_per_record,19.9
katsura_bf,bench_idle_end_ns,832938
katsura_bf,bench_idle_start_ns,768938
katsura_bf,cell_area_um2,519183
katsura_bf,core_area_um2,4.88611e+06
katsura_bf,die_area_um2,4.98237e+06
katsura_bf,excepted_endpoints,2344
katsura_bf,exceptions,12
katsura_bf,hold_slack_ns,0.03126
katsura_bf,max_delays_ns,52.5
katsura_bf,period_ns,12.5
katsura_bf,power_mw,106.657
katsura_bf,setup_slack_ns,0.330999
katsura_bf,synth_cells,60871
katsura_bf,timed_endpoints,25922
katsura_bf,wire_length_um,2.86903e+06
katsura_bf_h4,bench_busy_cycles,1024
katsura_bf_h4,bench_busy_end_ns,752938
katsura_bf_h4,bench_busy_start_ns,144938
katsura_bf_h4,bench_cycles,107722
katsura_bf_h4,bench_cycles_per_record,19.9
katsura_bf_h4,bench_idle_end_ns,832938
katsura_bf_h4,bench_idle_start_ns,768938
katsura_bf_h4,cell_area_um2,545003
katsura_bf_h4,core_area_um2,4.95063e+06
katsura_bf_h4,die_area_um2,5.05304e+06
katsura_bf_h4,excepted_endpoints,2344
katsura_bf_h4,exceptions,12
katsura_bf_h4,hold_slack_ns,0.044936
katsura_bf_h4,max_delays_ns,52.5
katsura_bf_h4,period_ns,12.5
katsura_bf_h4,power_mw,109.972
katsura_bf_h4,setup_slack_ns,0.440076
katsura_bf_h4,synth_cells,64366
katsura_bf_h4,timed_endpoints,27466
katsura_bf_h4,wire_length_um,2.94237e+06
