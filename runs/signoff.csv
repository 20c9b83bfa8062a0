name,figure,value
tallapoosa_sre,bench_latency_cycles,6
tallapoosa_sre,bench_line_cycles,2144
tallapoosa_sre,bench_mbist_cycles,20485
tallapoosa_sre,bench_mbist_power_from_ns,320318
tallapoosa_sre,bench_mbist_power_to_ns,519199
tallapoosa_sre,cell_area_um2,671863
tallapoosa_sre,core_area_um2,3.96189e+06
tallapoosa_sre,die_area_um2,4.0512e+06
tallapoosa_sre,excepted_endpoints,0
tallapoosa_sre,exceptions,3
tallapoosa_sre,hold_slack_ns,0.111235
tallapoosa_sre,period_ns,9.71
tallapoosa_sre,power_mw,43.9927
tallapoosa_sre,setup_slack_ns,1.42221
tallapoosa_sre,synth_cells,30585
tallapoosa_sre,timed_endpoints,41975
tallapoosa_sre,wire_length_um,2.17218e+06
tallapoosa_sre_eco1,bench_latency_cycles,6
tallapoosa_sre_eco1,bench_line_cycles,2144
tallapoosa_sre_eco1,bench_mbist_cycles,108549
tallapoosa_sre_eco1,bench_mbist_power_from_ns,1.17542e+06
tallapoosa_sre_eco1,bench_mbist_power_to_ns,2.2294e+06
tallapoosa_sre_eco1,cell_area_um2,695117
tallapoosa_sre_eco1,core_area_um2,3.96189e+06
tallapoosa_sre_eco1,die_area_um2,4.0512e+06
tallapoosa_sre_eco1,excepted_endpoints,0
tallapoosa_sre_eco1,exceptions,3
tallapoosa_sre_eco1,hold_slack_ns,0.122703
tallapoosa_sre_eco1,period_ns,9.71
tallapoosa_sre_eco1,power_mw,44.9394
tallapoosa_sre_eco1,setup_slack_ns,1.21559
tallapoosa_sre_eco1,synth_cells,31775
tallapoosa_sre_eco1,timed_endpoints,42401
tallapoosa_sre_eco1,wire_length_um,2.66795e+06
