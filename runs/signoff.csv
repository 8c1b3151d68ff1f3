name,figure,value
nelson_qm,bench_bist_cycles,10277
nelson_qm,bench_mcells_per_s,11.783
nelson_qm,bench_paced_mcells_per_s,11.3089
nelson_qm,cell_area_um2,607985
nelson_qm,core_area_um2,2.10482e+06
nelson_qm,die_area_um2,5.1984e+06
nelson_qm,excepted_endpoints,5088
nelson_qm,exceptions,18
nelson_qm,hold_slack_ns,0.04307
nelson_qm,max_delays_ns,9.43
nelson_qm,period_ns,9.43
nelson_qm,power_mw,54.9273
nelson_qm,setup_slack_ns,0.983412
nelson_qm,synth_cells,25795
nelson_qm,timed_endpoints,62766
nelson_qm,wire_length_um,1.99198e+06
nelson_qm_120,bench_bist_cycles,10277
nelson_qm_120,bench_mcells_per_s,13.339
nelson_qm_120,bench_paced_mcells_per_s,11.3078
nelson_qm_120,cell_area_um2,616569
nelson_qm_120,core_area_um2,2.10482e+06
nelson_qm_120,die_area_um2,5.1984e+06
nelson_qm_120,excepted_endpoints,5230
nelson_qm_120,exceptions,19
nelson_qm_120,hold_slack_ns,0.067803
nelson_qm_120,max_delays_ns,8.33
nelson_qm_120,period_ns,8.33
nelson_qm_120,power_mw,58.4293
nelson_qm_120,setup_slack_ns,0.322494
nelson_qm_120,synth_cells,25942
nelson_qm_120,timed_endpoints,63114
nelson_qm_120,wire_length_um,1.96452e+06
nelson_qm_lp,bench_bist_cycles,10277
nelson_qm_lp,bench_mcells_per_s,11.783
nelson_qm_lp,bench_paced_mcells_per_s,11.3089
nelson_qm_lp,cell_area_um2,580528
nelson_qm_lp,core_area_um2,2.10482e+06
nelson_qm_lp,core_power_mw,11.4263
nelson_qm_lp,die_area_um2,5.1984e+06
nelson_qm_lp,excepted_endpoints,5400
nelson_qm_lp,exceptions,18
nelson_qm_lp,hold_slack_ns,0.058695
nelson_qm_lp,max_delays_ns,9.43
nelson_qm_lp,period_ns,9.43
nelson_qm_lp,power_mw,56.896
nelson_qm_lp,setup_slack_ns,0.354561
nelson_qm_lp,synth_cells,20202
nelson_qm_lp,timed_endpoints,63634
nelson_qm_lp,wire_length_um,1.85562e+06
nelson_qm_lp106,bench_bist_cycles,10277
nelson_qm_lp106,bench_mcells_per_s,11.783
nelson_qm_lp106,bench_paced_mcells_per_s,11.3089
nelson_qm_lp106,bench_steady_from_ns,341074
nelson_qm_lp106,bench_steady_to_ns,510814
nelson_qm_lp106,cell_area_um2,582636
nelson_qm_lp106,core_area_um2,2.10482e+06
nelson_qm_lp106,core_power_mw,11.6053
nelson_qm_lp106,die_area_um2,5.1984e+06
nelson_qm_lp106,excepted_endpoints,5404
nelson_qm_lp106,exceptions,18
nelson_qm_lp106,hold_slack_ns,0.091433
nelson_qm_lp106,max_delays_ns,9.43
nelson_qm_lp106,period_ns,9.43
nelson_qm_lp106,power_mw,57.0442
nelson_qm_lp106,setup_slack_ns,1.15753
nelson_qm_lp106,synth_cells,20303
nelson_qm_lp106,timed_endpoints,64106
nelson_qm_lp106,wire_length_um,1.86639e+06
nelson_qm_lp120,bench_bist_cycles,10277
nelson_qm_lp120,bench_mcells_per_s,13.339
nelson_qm_lp120,bench_paced_mcells_per_s,11.3078
nelson_qm_lp120,bench_steady_from_ns,333744
nelson_qm_lp120,bench_steady_to_ns,483684
nelson_qm_lp120,cell_area_um2,582636
nelson_qm_lp120,core_area_um2,2.10482e+06
nelson_qm_lp120,core_power_mw,12.9567
nelson_qm_lp120,die_area_um2,5.1984e+06
nelson_qm_lp120,excepted_endpoints,5406
nelson_qm_lp120,exceptions,19
nelson_qm_lp120,hold_slack_ns,0.091433
nelson_qm_lp120,max_delays_ns,8.33
nelson_qm_lp120,period_ns,8.33
nelson_qm_lp120,power_mw,63.2001
nelson_qm_lp120,setup_slack_ns,0.521102
nelson_qm_lp120,synth_cells,20303
nelson_qm_lp120,timed_endpoints,64106
nelson_qm_lp120,wire_length_um,1.86639e+06
nelson_qm_pool_empty,bench_bist_cycles,10277
nelson_qm_pool_empty,bench_mcells_per_s,11.783
nelson_qm_pool_empty,bench_paced_mcells_per_s,11.3089
nelson_qm_pool_empty,cell_area_um2,618210
nelson_qm_pool_empty,core_area_um2,2.10482e+06
nelson_qm_pool_empty,die_area_um2,5.1984e+06
nelson_qm_pool_empty,excepted_endpoints,5208
nelson_qm_pool_empty,exceptions,18
nelson_qm_pool_empty,hold_slack_ns,0.04297
nelson_qm_pool_empty,max_delays_ns,9.43
nelson_qm_pool_empty,period_ns,9.43
nelson_qm_pool_empty,power_mw,54.6265
nelson_qm_pool_empty,setup_slack_ns,0.128347
nelson_qm_pool_empty,synth_cells,26019
nelson_qm_pool_empty,timed_endpoints,63104
nelson_qm_pool_empty,wire_length_um,2.05102e+06
nelson_qm_spares,bench_bist_cycles,10277
nelson_qm_spares,bench_mcells_per_s,11.783
nelson_qm_spares,bench_paced_mcells_per_s,11.3089
nelson_qm_spares,cell_area_um2,618210
nelson_qm_spares,core_area_um2,2.10482e+06
nelson_qm_spares,die_area_um2,5.1984e+06
nelson_qm_spares,excepted_endpoints,5192
nelson_qm_spares,exceptions,18
nelson_qm_spares,hold_slack_ns,0.042872
nelson_qm_spares,max_delays_ns,9.43
nelson_qm_spares,period_ns,9.43
nelson_qm_spares,power_mw,54.6678
nelson_qm_spares,setup_slack_ns,0.393671
nelson_qm_spares,synth_cells,25983
nelson_qm_spares,timed_endpoints,63078
nelson_qm_spares,wire_length_um,2.03642e+06
nelson_qm_watermarks,bench_bist_cycles,10277
nelson_qm_watermarks,bench_mcells_per_s,11.783
nelson_qm_watermarks,bench_paced_mcells_per_s,11.3089
nelson_qm_watermarks,cell_area_um2,611547
nelson_qm_watermarks,core_area_um2,2.10482e+06
nelson_qm_watermarks,die_area_um2,5.1984e+06
nelson_qm_watermarks,excepted_endpoints,5192
nelson_qm_watermarks,exceptions,18
nelson_qm_watermarks,hold_slack_ns,0.04307
nelson_qm_watermarks,max_delays_ns,9.43
nelson_qm_watermarks,period_ns,9.43
nelson_qm_watermarks,power_mw,54.6641
nelson_qm_watermarks,setup_slack_ns,0.406526
nelson_qm_watermarks,synth_cells,25983
nelson_qm_watermarks,timed_endpoints,63078
nelson_qm_watermarks,wire_length_um,2.02732e+06
