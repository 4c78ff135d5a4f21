name,figure,value
amudarya,bench_cycles,132621
amudarya,bench_samples_per_cycle,0.48739
amudarya,cell_area_um2,1.04804e+06
amudarya,core_area_um2,3.82899e+06
amudarya,die_area_um2,7.39295e+06
amudarya,excepted_endpoints,18277
amudarya,exceptions,21
amudarya,hold_slack_ns,0.018308
amudarya,max_delays_ns,8.5
amudarya,period_ns,8.51
amudarya,power_mw,66.8903
amudarya,setup_slack_ns,0.257028
amudarya,synth_cells,54400
amudarya,timed_endpoints,55195
amudarya,wire_length_um,3.62468e+06
