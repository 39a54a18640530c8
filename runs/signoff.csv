name,figure,value
hmr_engine,bench_egress_words_per_kcycle,981
hmr_engine,cell_area_um2,10621.5
hmr_engine,core_area_um2,265668
hmr_engine,die_area_um2,278497
hmr_engine,excepted_endpoints,544
hmr_engine,exceptions,12
hmr_engine,hold_slack_ns,0.010261
hmr_engine,max_delays_ns,10.96
hmr_engine,period_ns,0.96
hmr_engine,power_mw,680.01
hmr_engine,setup_slack_ns,0.035427
hmr_engine,synth_cells,35292
hmr_engine,timed_endpoints,58104
hmr_engine,wire_length_um,1.92511e+06
hmr_slice,bench_send_words_per_kcycle,979
hmr_slice,bench_store_words_per_kcycle,979
hmr_slice,cell_area_um2,6992.73
hmr_slice,core_area_um2,21635.9
hmr_slice,die_area_um2,22276.1
hmr_slice,excepted_endpoints,1856
hmr_slice,exceptions,6
hmr_slice,hold_slack_ns,0.012219
hmr_slice,max_delays_ns,0.96
hmr_slice,period_ns,0.96
hmr_slice,power_mw,81.7118
hmr_slice,setup_slack_ns,0.025773
hmr_slice,synth_cells,40032
hmr_slice,timed_endpoints,36096
hmr_slice,wire_length_um,416777
