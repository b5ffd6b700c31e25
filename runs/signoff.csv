name,figure,value
kemi_txbm,bench_free_empty,0
kemi_txbm,bench_idles,0
kemi_txbm,bench_limit_cycles,2000
kemi_txbm,bench_limit_idles,0
kemi_txbm,bench_limit_underruns,0
kemi_txbm,bench_limit_words,1000
kemi_txbm,bench_pages_peak,22
kemi_txbm,bench_short_idles,0
kemi_txbm,bench_short_pages_peak,11
kemi_txbm,bench_short_underruns,0
kemi_txbm,bench_short_words,1152
kemi_txbm,bench_slot_words,5000
kemi_txbm,bench_stalled_idles,0
kemi_txbm,bench_stalled_words,1134
kemi_txbm,bench_underruns,0
kemi_txbm,bench_window_cycles,10000
kemi_txbm,cell_area_um2,23969.8
kemi_txbm,core_area_um2,57640.2
kemi_txbm,die_area_um2,60230.7
kemi_txbm,excepted_endpoints,766
kemi_txbm,exceptions,23
kemi_txbm,hold_slack_ns,-0.010236
kemi_txbm,max_delays_ns,1
kemi_txbm,period_ns,1.25
kemi_txbm,power_mw,72.3818
kemi_txbm,setup_slack_ns,-0.106785
kemi_txbm,slot_cycles_per_word,2
kemi_txbm,synth_cells,114197
kemi_txbm,timed_endpoints,144859
kemi_txbm,wire_length_um,1.76926e+06
