name,figure,value
ruidoso,bench_cycles_per_line,1199.6
ruidoso,bench_idle_end_ns,879656
ruidoso,bench_idle_start_ns,858478
ruidoso,bench_load_end_ns,834053
ruidoso,bench_load_start_ns,539292
ruidoso,bench_record_latency_cycles,2657
ruidoso,cell_area_um2,1.1408e+06
ruidoso,core_area_um2,4.73041e+06
ruidoso,die_area_um2,4.82792e+06
ruidoso,excepted_endpoints,5798
ruidoso,exceptions,16
ruidoso,hold_slack_ns,0.061493
ruidoso,max_delays_ns,8
ruidoso,period_ns,8.51
ruidoso,power_mw,26.3478
ruidoso,setup_slack_ns,0.203799
ruidoso,synth_cells,120738
ruidoso,timed_endpoints,33441
ruidoso,wire_length_um,5.48452e+06
ruidoso_eco,bench_cycles_per_line,1199.6
ruidoso_eco,bench_idle_end_ns,879656
ruidoso_eco,bench_idle_start_ns,858478
ruidoso_eco,bench_load_end_ns,834053
ruidoso_eco,bench_load_start_ns,539292
ruidoso_eco,bench_record_latency_cycles,2657
ruidoso_eco,cell_area_um2,1.14134e+06
ruidoso_eco,core_area_um2,4.73041e+06
ruidoso_eco,die_area_um2,4.82792e+06
ruidoso_eco,excepted_endpoints,5800
ruidoso_eco,exceptions,16
ruidoso_eco,hold_slack_ns,0.061493
ruidoso_eco,max_delays_ns,8
ruidoso_eco,period_ns,8.51
ruidoso_eco,power_mw,26.3477
ruidoso_eco,setup_slack_ns,0.03862
ruidoso_eco,synth_cells,120746
ruidoso_eco,timed_endpoints,33449
ruidoso_eco,wire_length_um,5.4918e+06
