name,figure,value
tile,bench_cycles,2803
tile,bench_in_words_per_kcycle,1000
tile,bench_out_words_per_kcycle,1000
tile,bench_window_end_ns,7823.84
tile,bench_window_start_ns,7139.74
tile,cell_area_um2,3521.39
tile,core_area_um2,9558.39
tile,die_area_um2,10000
tile,excepted_endpoints,0
tile,exceptions,4
tile,hold_slack_ns,0.008712
tile,period_ns,1.01725
tile,power_mw,41.9524
tile,setup_slack_ns,0.030745
tile,synth_cells,18096
tile,timed_endpoints,19856
tile,wire_length_um,172986
