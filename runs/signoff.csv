name,figure,value
leola_mud,bench_interval_cycles,2780
leola_mud,bench_load_end_ns,1.06616e+07
leola_mud,bench_load_start_ns,1.05616e+07
leola_mud,bench_skew_interval_cycles,1522
leola_mud,cell_area_um2,1.10896e+06
leola_mud,core_area_um2,3.37783e+06
leola_mud,die_area_um2,6.56369e+06
leola_mud,excepted_endpoints,1128
leola_mud,exceptions,37
leola_mud,hold_slack_ns,-0.866519
leola_mud,max_delays_ns,7.5
leola_mud,period_ns,7.518
leola_mud,power_mw,67.4598
leola_mud,setup_slack_ns,-3.36069
leola_mud,synth_cells,61971
leola_mud,timed_endpoints,49767
leola_mud,wire_length_um,5.6943e+06
