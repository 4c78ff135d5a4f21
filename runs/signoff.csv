name,figure,value
amudarya,bench_cycles,132621
amudarya,bench_samples_per_cycle,0.4874
amudarya,cell_area_um2,1.06086e+06
amudarya,core_area_um2,3.82899e+06
amudarya,die_area_um2,7.39295e+06
amudarya,excepted_endpoints,17309
amudarya,exceptions,21
amudarya,hold_slack_ns,0.000624
amudarya,max_delays_ns,8.5
amudarya,period_ns,8.51
amudarya,power_mw,91.1538
amudarya,setup_slack_ns,0.19872
amudarya,synth_cells,54069
amudarya,timed_endpoints,52248
amudarya,wire_length_um,3.89996e+06
