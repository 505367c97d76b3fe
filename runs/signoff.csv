name,figure,value
sru,bench_elements_per_cycle,16
sru,cell_area_um2,12748.7
sru,core_area_um2,35487.3
sru,die_area_um2,36309.3
sru,excepted_endpoints,2918
sru,exceptions,14
sru,hold_slack_ns,0.001095
sru,max_delays_ns,12.9009
sru,period_ns,0.9009
sru,power_mw,141.799
sru,setup_slack_ns,0.05047
sru,synth_cells,68846
sru,timed_endpoints,117024
sru,wire_length_um,638257
