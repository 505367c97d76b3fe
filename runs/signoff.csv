name,figure,value
sru,bench_elements_per_cycle,16
sru,cell_area_um2,12940.3
sru,core_area_um2,35487.3
sru,die_area_um2,36309.3
sru,excepted_endpoints,2918
sru,exceptions,14
sru,hold_slack_ns,0.002083
sru,max_delays_ns,12.9009
sru,period_ns,0.9009
sru,power_mw,142.152
sru,setup_slack_ns,0.051799
sru,synth_cells,68846
sru,timed_endpoints,117024
sru,wire_length_um,640909
sru_eco,bench_elements_per_cycle,16
sru_eco,cell_area_um2,12940.3
sru_eco,core_area_um2,35487.3
sru_eco,die_area_um2,36309.3
sru_eco,excepted_endpoints,2920
sru_eco,exceptions,14
sru_eco,hold_slack_ns,0.001495
sru_eco,max_delays_ns,12.9009
sru_eco,period_ns,0.9009
sru_eco,power_mw,142.153
sru_eco,setup_slack_ns,0.051799
sru_eco,synth_cells,68333
sru_eco,timed_endpoints,117025
sru_eco,wire_length_um,641340
