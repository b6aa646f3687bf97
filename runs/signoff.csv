name,figure,value
osm_top,bench_cycles,65536
osm_top,bench_payload_pct,100
osm_top,bench_window_end_ns,1.06263e+06
osm_top,bench_window_start_ns,276197
osm_top,cell_area_um2,464433
osm_top,core_area_um2,6.3075e+06
osm_top,die_area_um2,6.38231e+06
osm_top,excepted_endpoints,1140
osm_top,exceptions,36
osm_top,hold_slack_ns,0.112116
osm_top,max_delays_ns,12
osm_top,multicycles,-1
osm_top,period_ns,12
osm_top,power_mw,70.6161
osm_top,setup_slack_ns,0.1992
osm_top,synth_cells,31910
osm_top,timed_endpoints,60065
osm_top,wire_length_um,2.78503e+06
osm_top-eco,bench_cycles,65536
osm_top-eco,bench_payload_pct,100
osm_top-eco,bench_window_end_ns,1.06263e+06
osm_top-eco,bench_window_start_ns,276197
osm_top-eco,cell_area_um2,445058
osm_top-eco,core_area_um2,6.3075e+06
osm_top-eco,die_area_um2,6.38231e+06
osm_top-eco,excepted_endpoints,794
osm_top-eco,exceptions,26
osm_top-eco,hold_slack_ns,0.120997
osm_top-eco,max_delays_ns,12
osm_top-eco,multicycles,-1
osm_top-eco,period_ns,12
osm_top-eco,power_mw,67.3252
osm_top-eco,setup_slack_ns,0.194795
osm_top-eco,synth_cells,31751
osm_top-eco,timed_endpoints,37922
osm_top-eco,wire_length_um,2.70438e+06
osm_top_64,cell_area_um2,722915
osm_top_64,core_area_um2,6.94228e+06
osm_top_64,die_area_um2,7.02075e+06
osm_top_64,excepted_endpoints,1140
osm_top_64,exceptions,36
osm_top_64,hold_slack_ns,0.107794
osm_top_64,max_delays_ns,12
osm_top_64,multicycles,-1
osm_top_64,period_ns,12
osm_top_64,setup_slack_ns,0.20523
osm_top_64,synth_cells,51108
osm_top_64,timed_endpoints,89808
osm_top_64,wire_length_um,4.19388e+06
