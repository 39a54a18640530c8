name,figure,value
hmr_engine,bench_egress_words_per_kcycle,978
hmr_engine,cell_area_um2,10151.4
hmr_engine,core_area_um2,264112
hmr_engine,die_area_um2,276947
hmr_engine,hold_slack_ns,0.011913
hmr_engine,period_ns,0.96
hmr_engine,power_mw,675.445
hmr_engine,setup_slack_ns,0.045825
hmr_engine,synth_cells,35182
hmr_engine,wire_length_um,1.923e+06
hmr_slice,bench_send_words_per_kcycle,979
hmr_slice,bench_store_words_per_kcycle,979
hmr_slice,cell_area_um2,6908.59
hmr_slice,core_area_um2,21635.9
hmr_slice,die_area_um2,22276.1
hmr_slice,excepted_endpoints,1724
hmr_slice,exceptions,6
hmr_slice,hold_slack_ns,0.012223
hmr_slice,max_delays_ns,0.96
hmr_slice,period_ns,0.96
hmr_slice,power_mw,81.9167
hmr_slice,setup_slack_ns,0.026605
hmr_slice,synth_cells,38919
hmr_slice,timed_endpoints,37570
hmr_slice,wire_length_um,414795
