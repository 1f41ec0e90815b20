name,figure,value
wimble_ahc,bench_cycles,47447
wimble_ahc,bench_hit_mrps,400
wimble_ahc,bench_miss_mrps,28.332
wimble_ahc,bench_steady_end_ns,58485.6
wimble_ahc,bench_steady_start_ns,52740.6
wimble_ahc,cell_area_um2,8812.04
wimble_ahc,core_area_um2,40826.3
wimble_ahc,die_area_um2,41728
wimble_ahc,excepted_endpoints,320
wimble_ahc,exceptions,18
wimble_ahc,hold_slack_ns,0.004412
wimble_ahc,max_delays_ns,1.25
wimble_ahc,period_ns,1.25
wimble_ahc,power_mw,80.2806
wimble_ahc,setup_slack_ns,0.026216
wimble_ahc,synth_cells,52030
wimble_ahc,timed_endpoints,45926
wimble_ahc,wire_length_um,504440
wimble_ahc_a1,bench_cycles,47447
wimble_ahc_a1,bench_hit_mrps,400
wimble_ahc_a1,bench_miss_mrps,28.332
wimble_ahc_a1,bench_steady_end_ns,58485.6
wimble_ahc_a1,bench_steady_start_ns,52740.6
wimble_ahc_a1,cell_area_um2,8812.04
wimble_ahc_a1,core_area_um2,40826.3
wimble_ahc_a1,die_area_um2,41728
wimble_ahc_a1,excepted_endpoints,320
wimble_ahc_a1,exceptions,18
wimble_ahc_a1,hold_slack_ns,0.004412
wimble_ahc_a1,max_delays_ns,1.25
wimble_ahc_a1,period_ns,1.25
wimble_ahc_a1,power_mw,80.281
wimble_ahc_a1,setup_slack_ns,0.026209
wimble_ahc_a1,synth_cells,52077
wimble_ahc_a1,timed_endpoints,45926
wimble_ahc_a1,wire_length_um,505523
wimble_ahc_eco,bench_cycles,47447
wimble_ahc_eco,bench_hit_mrps,400
wimble_ahc_eco,bench_miss_mrps,28.332
wimble_ahc_eco,bench_steady_end_ns,58485.6
wimble_ahc_eco,bench_steady_start_ns,52740.6
wimble_ahc_eco,cell_area_um2,8840
wimble_ahc_eco,core_area_um2,40826.3
wimble_ahc_eco,die_area_um2,41728
wimble_ahc_eco,eco_touched_pct,0.442585
wimble_ahc_eco,excepted_endpoints,320
wimble_ahc_eco,exceptions,18
wimble_ahc_eco,hold_slack_ns,0.004476
wimble_ahc_eco,max_delays_ns,1.25
wimble_ahc_eco,period_ns,1.25
wimble_ahc_eco,power_mw,80.2835
wimble_ahc_eco,setup_slack_ns,0.026199
wimble_ahc_eco,synth_cells,52077
wimble_ahc_eco,timed_endpoints,45926
wimble_ahc_eco,wire_length_um,522944
