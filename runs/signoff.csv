name,figure,value
leie_demod,bench_steady_end_ns,29482.2
leie_demod,bench_steady_start_ns,2928.2
leie_demod,bench_symbols_per_clock,2
leie_demod,cell_area_um2,745120
leie_demod,core_area_um2,2.36675e+06
leie_demod,die_area_um2,2.44816e+06
leie_demod,excepted_endpoints,1602
leie_demod,exceptions,16
leie_demod,hold_slack_ns,0.049424
leie_demod,max_delays_ns,7.142
leie_demod,period_ns,7.142
leie_demod,power_mw,123.847
leie_demod,setup_slack_ns,0.186295
leie_demod,synth_cells,41024
leie_demod,timed_endpoints,14978
leie_demod,wire_length_um,2.95032e+06
leie_demod_eco,bench_steady_end_ns,29482.2
leie_demod_eco,bench_steady_start_ns,2928.2
leie_demod_eco,bench_symbols_per_clock,2
leie_demod_eco,cell_area_um2,745120
leie_demod_eco,core_area_um2,2.36675e+06
leie_demod_eco,die_area_um2,2.44816e+06
leie_demod_eco,excepted_endpoints,1640
leie_demod_eco,exceptions,16
leie_demod_eco,hold_slack_ns,0.049379
leie_demod_eco,max_delays_ns,7.142
leie_demod_eco,period_ns,7.142
leie_demod_eco,power_mw,123.942
leie_demod_eco,setup_slack_ns,0.037661
leie_demod_eco,synth_cells,62372
leie_demod_eco,timed_endpoints,15048
leie_demod_eco,wire_length_um,2.98144e+06
