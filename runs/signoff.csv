name,figure,value
steerage_me,bench_cycles_per_mb,600
steerage_me,bench_row_width,4
steerage_me,bench_window_cycles_per_mb,663
steerage_me,cell_area_um2,11730.3
steerage_me,core_area_um2,33487.3
steerage_me,die_area_um2,35141.3
steerage_me,excepted_endpoints,10
steerage_me,exceptions,6
steerage_me,hold_slack_ns,0.008287
steerage_me,max_delays_ns,0.9
steerage_me,mb_rate_product,2400
steerage_me,period_ns,0.9
steerage_me,power_mw,73.6182
steerage_me,setup_slack_ns,0.022998
steerage_me,synth_cells,64772
steerage_me,timed_endpoints,61933
steerage_me,wire_length_um,526314
steerage_me_1g25,bench_cycles_per_mb,528
steerage_me_1g25,bench_row_width,4
steerage_me_1g25,bench_window_cycles_per_mb,578
steerage_me_1g25,bench_window_far_cycles_per_mb,578
steerage_me_1g25,bench_window_reach_cycles_per_mb,606
steerage_me_1g25,bench_window_swing_cycles_per_mb,591
steerage_me_1g25,cell_area_um2,12239.3
steerage_me_1g25,core_area_um2,33487.3
steerage_me_1g25,die_area_um2,35141.3
steerage_me_1g25,energy_per_mb_nj,38.6901
steerage_me_1g25,excepted_endpoints,14
steerage_me_1g25,exceptions,6
steerage_me_1g25,hold_slack_ns,0.008282
steerage_me_1g25,max_delays_ns,0.8
steerage_me_1g25,mb_per_us,2.36742
steerage_me_1g25,mb_per_us_window_far_vectors,2.16263
steerage_me_1g25,mb_per_us_window_modes,2.16263
steerage_me_1g25,mb_per_us_window_reach,2.06271
steerage_me_1g25,mb_rate_product,2112
steerage_me_1g25,period_ns,0.8
steerage_me_1g25,power_mw,78.9047
steerage_me_1g25,setup_slack_ns,0.017493
steerage_me_1g25,synth_cells,67026
steerage_me_1g25,timed_endpoints,64795
steerage_me_1g25,wire_length_um,543148
steerage_me_eco,bench_cycles_per_mb,600
steerage_me_eco,bench_row_width,4
steerage_me_eco,bench_window_cycles_per_mb,663
steerage_me_eco,cell_area_um2,11751.4
steerage_me_eco,core_area_um2,33487.3
steerage_me_eco,die_area_um2,35141.3
steerage_me_eco,excepted_endpoints,10
steerage_me_eco,exceptions,6
steerage_me_eco,hold_slack_ns,0.008287
steerage_me_eco,max_delays_ns,0.9
steerage_me_eco,mb_rate_product,2400
steerage_me_eco,period_ns,0.9
steerage_me_eco,power_mw,73.6304
steerage_me_eco,setup_slack_ns,0.022998
steerage_me_eco,synth_cells,64895
steerage_me_eco,timed_endpoints,61933
steerage_me_eco,wire_length_um,530078
steerage_me_w8,bench_cycles_per_mb,353
steerage_me_w8,bench_row_width,8
steerage_me_w8,bench_window_cycles_per_mb,391
steerage_me_w8,cell_area_um2,15642.4
steerage_me_w8,core_area_um2,40447
steerage_me_w8,die_area_um2,42262.6
steerage_me_w8,excepted_endpoints,8
steerage_me_w8,exceptions,6
steerage_me_w8,hold_slack_ns,0.008299
steerage_me_w8,max_delays_ns,0.9
steerage_me_w8,period_ns,0.9
steerage_me_w8,power_mw,80.2244
steerage_me_w8,setup_slack_ns,0.019984
steerage_me_w8,synth_cells,87226
steerage_me_w8,timed_endpoints,75466
steerage_me_w8,wire_length_um,796100
steerage_me_w8_lp,bench_cycles_per_mb,353
steerage_me_w8_lp,bench_row_width,8
steerage_me_w8_lp,bench_window_cycles_per_mb,391
steerage_me_w8_lp,cell_area_um2,15270.7
steerage_me_w8_lp,core_area_um2,40447
steerage_me_w8_lp,die_area_um2,42262.6
steerage_me_w8_lp,energy_per_mb_nj,24.215
steerage_me_w8_lp,excepted_endpoints,10
steerage_me_w8_lp,exceptions,6
steerage_me_w8_lp,hold_slack_ns,0.007957
steerage_me_w8_lp,max_delays_ns,0.9
steerage_me_w8_lp,period_ns,0.9
steerage_me_w8_lp,power_mw,62.5364
steerage_me_w8_lp,setup_slack_ns,0.022804
steerage_me_w8_lp,synth_cells,80830
steerage_me_w8_lp,timed_endpoints,75581
steerage_me_w8_lp,wire_length_um,712601
steerage_me_w8_lp_eco,bench_cycles_per_mb,353
steerage_me_w8_lp_eco,bench_row_width,8
steerage_me_w8_lp_eco,bench_window_cycles_per_mb,391
steerage_me_w8_lp_eco,cell_area_um2,15270.7
steerage_me_w8_lp_eco,core_area_um2,40447
steerage_me_w8_lp_eco,die_area_um2,42262.6
steerage_me_w8_lp_eco,energy_per_mb_nj,24.215
steerage_me_w8_lp_eco,excepted_endpoints,10
steerage_me_w8_lp_eco,exceptions,6
steerage_me_w8_lp_eco,hold_slack_ns,0.007957
steerage_me_w8_lp_eco,max_delays_ns,0.9
steerage_me_w8_lp_eco,period_ns,0.9
steerage_me_w8_lp_eco,power_mw,62.5364
steerage_me_w8_lp_eco,setup_slack_ns,0.022804
steerage_me_w8_lp_eco,synth_cells,80682
steerage_me_w8_lp_eco,timed_endpoints,75581
steerage_me_w8_lp_eco,wire_length_um,712653
