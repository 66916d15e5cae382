name,figure,value
dlp,bench_cycles_per_re,16
dlp,cell_area_um2,11021.6
dlp,core_area_um2,41204.3
dlp,die_area_um2,42091.1
dlp,excepted_endpoints,1020
dlp,exceptions,18
dlp,hold_slack_ns,0.007946
dlp,max_delays_ns,28.8138
dlp,period_ns,0.8138
dlp,power_mw,66.0553
dlp,setup_slack_ns,0.009664
dlp,synth_cells,60365
dlp,timed_endpoints,59570
dlp,wire_length_um,478157
dlp_eco,bench_cycles_per_re,16
dlp_eco,cell_area_um2,11021.6
dlp_eco,core_area_um2,41204.3
dlp_eco,die_area_um2,42091.1
dlp_eco,excepted_endpoints,1020
dlp_eco,exceptions,18
dlp_eco,hold_slack_ns,0.007328
dlp_eco,max_delays_ns,28.8138
dlp_eco,period_ns,0.8138
dlp_eco,power_mw,66.0556
dlp_eco,setup_slack_ns,0.009664
dlp_eco,synth_cells,60342
dlp_eco,timed_endpoints,59570
dlp_eco,wire_length_um,478248
