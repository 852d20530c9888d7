name,figure,value
phmm_engine,bench_bound_pct,91.4
phmm_engine,cell_area_um2,7779.07
phmm_engine,core_area_um2,26427.4
phmm_engine,die_area_um2,26537.9
phmm_engine,excepted_endpoints,4
phmm_engine,exceptions,4
phmm_engine,hold_slack_ns,0.002666
phmm_engine,max_delays_ns,1.25
phmm_engine,period_ns,1.25
phmm_engine,power_mw,54.9011
phmm_engine,setup_slack_ns,0.052852
phmm_engine,synth_cells,44657
phmm_engine,timed_endpoints,38694
phmm_engine,wire_length_um,314547
