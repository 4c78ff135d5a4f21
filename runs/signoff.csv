name,figure,value
amudarya,bench_cycles,132621
amudarya,bench_samples_per_cycle,0.4874
amudarya,cell_area_um2,1.05892e+06
amudarya,core_area_um2,3.82899e+06
amudarya,die_area_um2,7.39295e+06
amudarya,excepted_endpoints,17317
amudarya,exceptions,21
amudarya,hold_slack_ns,0.012979
amudarya,max_delays_ns,8.5
amudarya,period_ns,8.51
amudarya,power_mw,91.041
amudarya,setup_slack_ns,0.160643
amudarya,synth_cells,54069
amudarya,timed_endpoints,52252
amudarya,wire_length_um,3.52998e+06
