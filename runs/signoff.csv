name,figure,value
ruidoso,bench_cycles_per_line,1199.6
ruidoso,bench_idle_end_ns,879656
ruidoso,bench_idle_start_ns,858478
ruidoso,bench_load_end_ns,834053
ruidoso,bench_load_start_ns,539292
ruidoso,bench_record_latency_cycles,2657
ruidoso,cell_area_um2,1.15862e+06
ruidoso,core_area_um2,4.73041e+06
ruidoso,die_area_um2,4.82792e+06
ruidoso,excepted_endpoints,7566
ruidoso,exceptions,16
ruidoso,hold_slack_ns,0.060506
ruidoso,max_delays_ns,8
ruidoso,period_ns,8.51
ruidoso,power_mw,26.1287
ruidoso,setup_slack_ns,0.116913
ruidoso,synth_cells,120018
ruidoso,timed_endpoints,33470
ruidoso,wire_length_um,5.39909e+06
ruidoso_eco,bench_cycles_per_line,1199.6
ruidoso_eco,bench_idle_end_ns,879656
ruidoso_eco,bench_idle_start_ns,858478
ruidoso_eco,bench_load_end_ns,834053
ruidoso_eco,bench_load_start_ns,539292
ruidoso_eco,bench_record_latency_cycles,2657
ruidoso_eco,cell_area_um2,1.15938e+06
ruidoso_eco,core_area_um2,4.73041e+06
ruidoso_eco,die_area_um2,4.82792e+06
ruidoso_eco,excepted_endpoints,7568
ruidoso_eco,exceptions,16
ruidoso_eco,hold_slack_ns,0.060122
ruidoso_eco,max_delays_ns,8
ruidoso_eco,period_ns,8.51
ruidoso_eco,power_mw,26.1288
ruidoso_eco,setup_slack_ns,0.116913
ruidoso_eco,synth_cells,121019
ruidoso_eco,timed_endpoints,33478
ruidoso_eco,wire_length_um,5.40699e+06
