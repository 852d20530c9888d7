name,figure,value
phmm_engine,bench_bound_pct,91.4
phmm_engine,cell_area_um2,7759.91
phmm_engine,core_area_um2,26761.9
phmm_engine,die_area_um2,26873.9
phmm_engine,excepted_endpoints,4
phmm_engine,exceptions,4
phmm_engine,hold_slack_ns,0.000583
phmm_engine,max_delays_ns,1.25
phmm_engine,period_ns,1.25
phmm_engine,power_mw,54.9342
phmm_engine,setup_slack_ns,0.077328
phmm_engine,synth_cells,44657
phmm_engine,timed_endpoints,38694
phmm_engine,wire_length_um,310205
