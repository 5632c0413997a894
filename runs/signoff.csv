name,figure,value
brx,bench_cycles_per_kchip,3999
brx,cell_area_um2,566284
brx,core_area_um2,4.26273e+06
brx,die_area_um2,4.35492e+06
brx,excepted_endpoints,4026
brx,exceptions,24
brx,hold_slack_ns,0.096389
brx,max_delays_ns,12
brx,period_ns,12.195
brx,power_mw,91.9704
brx,setup_slack_ns,0.115686
brx,synth_cells,70007
brx,timed_endpoints,51994
brx,wire_length_um,2.63253e+06
brx_history_clear,bench_cycles_per_kchip,3999
brx_history_clear,cell_area_um2,549286
brx_history_clear,core_area_um2,4.26273e+06
brx_history_clear,die_area_um2,4.35492e+06
brx_history_clear,excepted_endpoints,3655
brx_history_clear,exceptions,25
brx_history_clear,hold_slack_ns,0.073495
brx_history_clear,max_delays_ns,12
brx_history_clear,period_ns,12.195
brx_history_clear,power_mw,90.1921
brx_history_clear,setup_slack_ns,0.163357
brx_history_clear,synth_cells,67270
brx_history_clear,timed_endpoints,49505
brx_history_clear,wire_length_um,2.55277e+06
