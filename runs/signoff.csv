name,figure,value
dlp,bench_cycles_per_re,16
dlp,cell_area_um2,10895.7
dlp,core_area_um2,41204.3
dlp,die_area_um2,42091.1
dlp,excepted_endpoints,1020
dlp,exceptions,18
dlp,hold_slack_ns,0.005484
dlp,max_delays_ns,28.8138
dlp,period_ns,0.8138
dlp,power_mw,66.1302
dlp,setup_slack_ns,0.012829
dlp,synth_cells,60303
dlp,timed_endpoints,59506
dlp,wire_length_um,474442
