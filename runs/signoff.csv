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
phmm_engine_compact,bench_bound_pct,91.4
phmm_engine_compact,cell_area_um2,7444.43
phmm_engine_compact,core_area_um2,23305.6
phmm_engine_compact,die_area_um2,23410.1
phmm_engine_compact,excepted_endpoints,4
phmm_engine_compact,exceptions,4
phmm_engine_compact,hold_slack_ns,0.006989
phmm_engine_compact,logic_power_mw,15.3281
phmm_engine_compact,max_delays_ns,1.25
phmm_engine_compact,period_ns,1.25
phmm_engine_compact,power_mw,52.811
phmm_engine_compact,setup_slack_ns,0.042969
phmm_engine_compact,synth_cells,44524
phmm_engine_compact,timed_endpoints,38850
phmm_engine_compact,wire_length_um,333604
phmm_engine_eco1,bench_bound_pct,91.4
phmm_engine_eco1,cell_area_um2,7793.97
phmm_engine_eco1,core_area_um2,26761.9
phmm_engine_eco1,die_area_um2,26873.9
phmm_engine_eco1,excepted_endpoints,4
phmm_engine_eco1,exceptions,4
phmm_engine_eco1,hold_slack_ns,0.000382
phmm_engine_eco1,max_delays_ns,1.25
phmm_engine_eco1,period_ns,1.25
phmm_engine_eco1,power_mw,54.9606
phmm_engine_eco1,setup_slack_ns,0.077327
phmm_engine_eco1,synth_cells,44524
phmm_engine_eco1,timed_endpoints,38850
phmm_engine_eco1,wire_length_um,314713
phmm_engine_g7500,bench_bound_pct,91.4
phmm_engine_g7500,cell_area_um2,8074.24
phmm_engine_g7500,core_area_um2,26761.9
phmm_engine_g7500,die_area_um2,26873.9
phmm_engine_g7500,excepted_endpoints,4
phmm_engine_g7500,exceptions,4
phmm_engine_g7500,hold_slack_ns,0.00788
phmm_engine_g7500,max_delays_ns,1.0666
phmm_engine_g7500,period_ns,1.0666
phmm_engine_g7500,power_mw,64.7715
phmm_engine_g7500,setup_slack_ns,0.047499
phmm_engine_g7500,synth_cells,46259
phmm_engine_g7500,timed_endpoints,38850
phmm_engine_g7500,wire_length_um,350037
phmm_engine_g7500_eco2,bench_bound_pct,91.4
phmm_engine_g7500_eco2,cell_area_um2,8074.24
phmm_engine_g7500_eco2,core_area_um2,26761.9
phmm_engine_g7500_eco2,die_area_um2,26873.9
phmm_engine_g7500_eco2,excepted_endpoints,4
phmm_engine_g7500_eco2,exceptions,4
phmm_engine_g7500_eco2,hold_slack_ns,0.007923
phmm_engine_g7500_eco2,max_delays_ns,1.0666
phmm_engine_g7500_eco2,period_ns,1.0666
phmm_engine_g7500_eco2,power_mw,64.7715
phmm_engine_g7500_eco2,setup_slack_ns,0.047499
phmm_engine_g7500_eco2,synth_cells,45955
phmm_engine_g7500_eco2,timed_endpoints,38850
phmm_engine_g7500_eco2,wire_length_um,350055
phmm_engine_lp,bench_bound_pct,91.4
phmm_engine_lp,cell_area_um2,7504.87
phmm_engine_lp,core_area_um2,26761.9
phmm_engine_lp,die_area_um2,26873.9
phmm_engine_lp,excepted_endpoints,4
phmm_engine_lp,exceptions,4
phmm_engine_lp,hold_slack_ns,0.007927
phmm_engine_lp,logic_power_mw,15.4417
phmm_engine_lp,max_delays_ns,1.25
phmm_engine_lp,period_ns,1.25
phmm_engine_lp,power_mw,52.9267
phmm_engine_lp,setup_slack_ns,0.048366
phmm_engine_lp,synth_cells,44524
phmm_engine_lp,timed_endpoints,38850
phmm_engine_lp,wire_length_um,326163
phmm_engine_sram6,bench_bound_pct,91.4
phmm_engine_sram6,cell_area_um2,7514.77
phmm_engine_sram6,core_area_um2,23305.6
phmm_engine_sram6,die_area_um2,23410.1
phmm_engine_sram6,excepted_endpoints,4
phmm_engine_sram6,exceptions,4
phmm_engine_sram6,hold_slack_ns,0.001861
phmm_engine_sram6,logic_power_mw,14.7736
phmm_engine_sram6,max_delays_ns,1.25
phmm_engine_sram6,period_ns,1.25
phmm_engine_sram6,power_mw,47.6827
phmm_engine_sram6,setup_slack_ns,0.043373
phmm_engine_sram6,synth_cells,44541
phmm_engine_sram6,timed_endpoints,39502
phmm_engine_sram6,wire_length_um,313806
