name,figure,value
katsura_bf,bench_busy_cycles,1024
katsura_bf,bench_busy_end_ns,752788
katsura_bf,bench_busy_start_ns,144788
katsura_bf,bench_cycles,107702
katsura_bf,bench_cycles_per_record,19.9
katsura_bf,bench_idle_end_ns,832788
katsura_bf,bench_idle_start_ns,768788
katsura_bf,cell_area_um2,510247
katsura_bf,core_area_um2,4.88611e+06
katsura_bf,die_area_um2,4.98237e+06
katsura_bf,excepted_endpoints,2334
katsura_bf,exceptions,12
katsura_bf,hold_slack_ns,0.032166
katsura_bf,max_delays_ns,52.5
katsura_bf,period_ns,12.5
katsura_bf,power_mw,105.965
katsura_bf,setup_slack_ns,0.025263
katsura_bf,synth_cells,60572
katsura_bf,timed_endpoints,25714
katsura_bf,wire_length_um,2.7054e+06
