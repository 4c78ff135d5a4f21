name,figure,value
amudarya,bench_cycles,132621
amudarya,bench_samples_per_cycle,0.48739
amudarya,cell_area_um2,1.05932e+06
amudarya,core_area_um2,3.82899e+06
amudarya,die_area_um2,7.39295e+06
amudarya,excepted_endpoints,18269
amudarya,exceptions,21
amudarya,hold_slack_ns,-0.076713
amudarya,max_delays_ns,8.5
amudarya,period_ns,8.51
amudarya,power_mw,66.5724
amudarya,setup_slack_ns,0.394648
amudarya,synth_cells,55338
amudarya,timed_endpoints,55256
amudarya,wire_length_um,3.65391e+06
