name,figure,value
leola_mud,bench_interval_cycles,2780
leola_mud,bench_load_end_ns,1.06616e+07
leola_mud,bench_load_start_ns,1.05616e+07
leola_mud,bench_skew_interval_cycles,1522
leola_mud,cell_area_um2,1.08562e+06
leola_mud,core_area_um2,3.34804e+06
leola_mud,die_area_um2,6.5237e+06
leola_mud,excepted_endpoints,1064
leola_mud,exceptions,37
leola_mud,hold_slack_ns,0.0327
leola_mud,max_delays_ns,7.5
leola_mud,period_ns,7.518
leola_mud,power_mw,63.9069
leola_mud,setup_slack_ns,0.08329
leola_mud,synth_cells,59462
leola_mud,timed_endpoints,49916
leola_mud,wire_length_um,5.22706e+06
leola_mud_scale,bench_interval_cycles,2780
leola_mud_scale,bench_load_end_ns,1.06616e+07
leola_mud_scale,bench_load_start_ns,1.05616e+07
leola_mud_scale,bench_skew_interval_cycles,1522
leola_mud_scale,cell_area_um2,1.10003e+06
leola_mud_scale,core_area_um2,3.34804e+06
leola_mud_scale,die_area_um2,6.5237e+06
leola_mud_scale,excepted_endpoints,1112
leola_mud_scale,exceptions,37
leola_mud_scale,hold_slack_ns,0.03294
leola_mud_scale,max_delays_ns,7.5
leola_mud_scale,period_ns,7.518
leola_mud_scale,power_mw,64.1136
leola_mud_scale,setup_slack_ns,0.052465
leola_mud_scale,synth_cells,60220
leola_mud_scale,timed_endpoints,50735
leola_mud_scale,wire_length_um,5.35993e+06
