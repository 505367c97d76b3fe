name,figure,value
sru,bench_elements_per_cycle,16
sru,cell_area_um2,13554.8
sru,core_area_um2,35487.3
sru,die_area_um2,36309.3
sru,excepted_endpoints,2862
sru,exceptions,12
sru,hold_slack_ns,0.003519
sru,max_delays_ns,12.9009
sru,period_ns,0.9009
sru,power_mw,148.471
sru,setup_slack_ns,0.05537
sru,synth_cells,73335
sru,timed_endpoints,95626
sru,wire_length_um,665240
