name,figure,value
hmr_engine,bench_egress_words_per_kcycle,971
hmr_engine,cell_area_um2,10495.9
hmr_engine,core_area_um2,266010
hmr_engine,die_area_um2,278841
hmr_engine,excepted_endpoints,544
hmr_engine,exceptions,12
hmr_engine,hold_slack_ns,0.013053
hmr_engine,max_delays_ns,10.96
hmr_engine,period_ns,0.96
hmr_engine,power_mw,686.36
hmr_engine,setup_slack_ns,0.024526
hmr_engine,synth_cells,35292
hmr_engine,timed_endpoints,58104
hmr_engine,wire_length_um,1.88191e+06
hmr_slice,bench_send_words_per_kcycle,975
hmr_slice,bench_store_words_per_kcycle,993
hmr_slice,cell_area_um2,7271.64
hmr_slice,core_area_um2,21714.8
hmr_slice,die_area_um2,22356.1
hmr_slice,excepted_endpoints,1848
hmr_slice,exceptions,6
hmr_slice,hold_slack_ns,0.011604
hmr_slice,max_delays_ns,0.96
hmr_slice,period_ns,0.96
hmr_slice,power_mw,82.2874
hmr_slice,setup_slack_ns,0.031582
hmr_slice,synth_cells,41708
hmr_slice,timed_endpoints,37158
hmr_slice,wire_length_um,436521
