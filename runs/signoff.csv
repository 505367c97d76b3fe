name,figure,value
sru,bench_elements_per_cycle,16
sru,cell_area_um2,12874.5
sru,core_area_um2,35487.3
sru,die_area_um2,36309.3
sru,excepted_endpoints,2944
sru,exceptions,14
sru,hold_slack_ns,0.001061
sru,max_delays_ns,12.9009
sru,period_ns,0.9009
sru,power_mw,140.902
sru,setup_slack_ns,0.074249
sru,synth_cells,68740
sru,timed_endpoints,117071
sru,wire_length_um,640195
sru_eco,bench_elements_per_cycle,16
sru_eco,cell_area_um2,12874.5
sru_eco,core_area_um2,35487.3
sru_eco,die_area_um2,36309.3
sru_eco,excepted_endpoints,2946
sru_eco,exceptions,14
sru_eco,hold_slack_ns,0.000859
sru_eco,max_delays_ns,12.9009
sru_eco,period_ns,0.9009
sru_eco,power_mw,140.902
sru_eco,setup_slack_ns,0.074249
sru_eco,synth_cells,68643
sru_eco,timed_endpoints,117072
sru_eco,wire_length_um,640647
