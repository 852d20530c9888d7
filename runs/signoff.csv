name,figure,value
phmm_engine,bench_bound_pct,91.4
phmm_engine,cell_area_um2,7786.7
phmm_engine,core_area_um2,26761.9
phmm_engine,die_area_um2,26873.9
phmm_engine,excepted_endpoints,6
phmm_engine,exceptions,3
phmm_engine,hold_slack_ns,0.003644
phmm_engine,max_delays_ns,1.25
phmm_engine,period_ns,1.25
phmm_engine,power_mw,54.9771
phmm_engine,setup_slack_ns,0.060262
phmm_engine,synth_cells,44739
phmm_engine,timed_endpoints,48004
phmm_engine,wire_length_um,334815
phmm_engine_compact,bench_bound_pct,91.4
phmm_engine_compact,cell_area_um2,7651.51
phmm_engine_compact,core_area_um2,23305.6
phmm_engine_compact,die_area_um2,23410.1
phmm_engine_compact,excepted_endpoints,6
phmm_engine_compact,exceptions,3
phmm_engine_compact,hold_slack_ns,0.00032
phmm_engine_compact,logic_power_mw,15.4975
phmm_engine_compact,max_delays_ns,1.25
phmm_engine_compact,period_ns,1.25
phmm_engine_compact,power_mw,52.9837
phmm_engine_compact,setup_slack_ns,0.036287
phmm_engine_compact,synth_cells,44745
phmm_engine_compact,timed_endpoints,48199
phmm_engine_compact,wire_length_um,349576
phmm_engine_eco1,bench_bound_pct,91.4
phmm_engine_eco1,cell_area_um2,7819.36
phmm_engine_eco1,core_area_um2,26761.9
phmm_engine_eco1,die_area_um2,26873.9
phmm_engine_eco1,excepted_endpoints,6
phmm_engine_eco1,exceptions,3
phmm_engine_eco1,hold_slack_ns,0.003654
phmm_engine_eco1,max_delays_ns,1.25
phmm_engine_eco1,period_ns,1.25
phmm_engine_eco1,power_mw,55.0026
phmm_engine_eco1,setup_slack_ns,0.060145
phmm_engine_eco1,synth_cells,44745
phmm_engine_eco1,timed_endpoints,48199
phmm_engine_eco1,wire_length_um,338642
phmm_engine_g7500,bench_bound_pct,91.4
phmm_engine_g7500,cell_area_um2,8005.97
phmm_engine_g7500,core_area_um2,26761.9
phmm_engine_g7500,die_area_um2,26873.9
phmm_engine_g7500,excepted_endpoints,6
phmm_engine_g7500,exceptions,3
phmm_engine_g7500,hold_slack_ns,0.008932
phmm_engine_g7500,max_delays_ns,1.0666
phmm_engine_g7500,period_ns,1.0666
phmm_engine_g7500,power_mw,64.6903
phmm_engine_g7500,setup_slack_ns,0.046145
phmm_engine_g7500,synth_cells,46139
phmm_engine_g7500,timed_endpoints,48199
phmm_engine_g7500,wire_length_um,345998
phmm_engine_g7500_eco2,bench_bound_pct,91.4
phmm_engine_g7500_eco2,cell_area_um2,8005.97
phmm_engine_g7500_eco2,core_area_um2,26761.9
phmm_engine_g7500_eco2,die_area_um2,26873.9
phmm_engine_g7500_eco2,excepted_endpoints,6
phmm_engine_g7500_eco2,exceptions,3
phmm_engine_g7500_eco2,hold_slack_ns,0.008932
phmm_engine_g7500_eco2,max_delays_ns,1.0666
phmm_engine_g7500_eco2,period_ns,1.0666
phmm_engine_g7500_eco2,power_mw,64.6903
phmm_engine_g7500_eco2,setup_slack_ns,0.046145
phmm_engine_g7500_eco2,synth_cells,46295
phmm_engine_g7500_eco2,timed_endpoints,48199
phmm_engine_g7500_eco2,wire_length_um,346028
phmm_engine_lp,bench_bound_pct,91.4
phmm_engine_lp,cell_area_um2,7592.26
phmm_engine_lp,core_area_um2,26761.9
phmm_engine_lp,die_area_um2,26873.9
phmm_engine_lp,excepted_endpoints,6
phmm_engine_lp,exceptions,3
phmm_engine_lp,hold_slack_ns,0.003526
phmm_engine_lp,logic_power_mw,15.4913
phmm_engine_lp,max_delays_ns,1.25
phmm_engine_lp,period_ns,1.25
phmm_engine_lp,power_mw,52.9779
phmm_engine_lp,setup_slack_ns,0.050444
phmm_engine_lp,synth_cells,44745
phmm_engine_lp,timed_endpoints,48199
phmm_engine_lp,wire_length_um,326825
phmm_engine_sram6,bench_bound_pct,91.4
phmm_engine_sram6,cell_area_um2,7589.76
phmm_engine_sram6,core_area_um2,23305.6
phmm_engine_sram6,die_area_um2,23410.1
phmm_engine_sram6,excepted_endpoints,6
phmm_engine_sram6,exceptions,3
phmm_engine_sram6,hold_slack_ns,0.008387
phmm_engine_sram6,logic_power_mw,14.7266
phmm_engine_sram6,max_delays_ns,1.25
phmm_engine_sram6,period_ns,1.25
phmm_engine_sram6,power_mw,47.6356
phmm_engine_sram6,setup_slack_ns,0.027798
phmm_engine_sram6,synth_cells,44504
phmm_engine_sram6,timed_endpoints,49027
phmm_engine_sram6,wire_length_um,318642
