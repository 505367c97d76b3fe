name,figure,value
sru,bench_elements_per_cycle,16
sru,cell_area_um2,13152.7
sru,core_area_um2,35487.3
sru,die_area_um2,36309.3
sru,excepted_endpoints,3028
sru,exceptions,14
sru,hold_slack_ns,0.000897
sru,max_delays_ns,12.9009
sru,period_ns,0.9009
sru,power_mw,148.151
sru,setup_slack_ns,0.056392
sru,synth_cells,73151
sru,timed_endpoints,116874
sru,wire_length_um,660411
