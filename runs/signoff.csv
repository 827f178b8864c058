name,figure,value
cluster,bench_cycles,2803
cluster,bench_in_words_per_kcycle,1000
cluster,bench_out_words_per_kcycle,1000
cluster,bench_window_end_ns,7823.84
cluster,bench_window_start_ns,7139.74
cluster,cell_area_um2,4439.6
cluster,core_area_um2,113352
cluster,die_area_um2,113352
cluster,excepted_endpoints,352
cluster,exceptions,12
cluster,hold_slack_ns,0.00618
cluster,max_delays_ns,33.0517
cluster,period_ns,1.01725
cluster,power_mw,341.648
cluster,setup_slack_ns,0.057979
cluster,synth_cells,15639
cluster,timed_endpoints,32230
cluster,wire_length_um,391836
tile,bench_cycles,2803
tile,bench_in_words_per_kcycle,1000
tile,bench_out_words_per_kcycle,1000
tile,bench_window_end_ns,7823.84
tile,bench_window_start_ns,7139.74
tile,cell_area_um2,3514.23
tile,core_area_um2,10526.8
tile,die_area_um2,10974.7
tile,excepted_endpoints,0
tile,exceptions,4
tile,hold_slack_ns,0.007102
tile,period_ns,1.01725
tile,power_mw,21.4234
tile,setup_slack_ns,0.029536
tile,synth_cells,18116
tile,timed_endpoints,19872
tile,wire_length_um,181650
