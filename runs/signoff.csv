name,figure,value
katsura_bf,bench_busy_cycles,1024
katsura_bf,bench_busy_end_ns,752838
katsura_bf,bench_busy_start_ns,144838
katsura_bf,bench_cycles,107714
katsura_bf,bench_cycles_per_record,19.9
katsura_bf,bench_idle_end_ns,832838
katsura_bf,bench_idle_start_ns,768838
katsura_bf,cell_area_um2,521334
katsura_bf,core_area_um2,4.88611e+06
katsura_bf,die_area_um2,4.98237e+06
katsura_bf,excepted_endpoints,2328
katsura_bf,exceptions,12
katsura_bf,hold_slack_ns,0.012399
katsura_bf,max_delays_ns,52.5
katsura_bf,period_ns,12.5
katsura_bf,power_mw,106.758
katsura_bf,setup_slack_ns,0.094417
katsura_bf,synth_cells,60778
katsura_bf,timed_endpoints,25900
katsura_bf,wire_length_um,2.89859e+06
katsura_bf_h4,bench_busy_cycles,1024
katsura_bf_h4,bench_busy_end_ns,752838
katsura_bf_h4,bench_busy_start_ns,144838
katsura_bf_h4,bench_cycles,107714
katsura_bf_h4,bench_cycles_per_record,19.9
katsura_bf_h4,bench_idle_end_ns,832838
katsura_bf_h4,bench_idle_start_ns,768838
katsura_bf_h4,cell_area_um2,557030
katsura_bf_h4,core_area_um2,4.95063e+06
katsura_bf_h4,die_area_um2,5.05304e+06
katsura_bf_h4,excepted_endpoints,2328
katsura_bf_h4,exceptions,12
katsura_bf_h4,hold_slack_ns,0.031315
katsura_bf_h4,max_delays_ns,52.5
katsura_bf_h4,period_ns,12.5
katsura_bf_h4,power_mw,110.41
katsura_bf_h4,setup_slack_ns,0.086221
katsura_bf_h4,synth_cells,64361
katsura_bf_h4,timed_endpoints,27444
katsura_bf_h4,wire_length_um,3.06628e+06
