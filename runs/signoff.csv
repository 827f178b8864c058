name,figure,value
cluster,bench_cycles,2832
cluster,bench_in_words_per_kcycle,1000
cluster,bench_out_words_per_kcycle,1000
cluster,bench_window_end_ns,7974.5
cluster,bench_window_start_ns,7290.41
cluster,cell_area_um2,4522.09
cluster,core_area_um2,113352
cluster,die_area_um2,113352
cluster,excepted_endpoints,356
cluster,exceptions,12
cluster,hold_slack_ns,0.007754
cluster,max_delays_ns,33.0517
cluster,period_ns,1.01725
cluster,power_mw,174.245
cluster,setup_slack_ns,0.015095
cluster,synth_cells,15704
cluster,timed_endpoints,32278
cluster,wire_length_um,398997
tile,bench_cycles,2832
tile,bench_in_words_per_kcycle,1000
tile,bench_out_words_per_kcycle,1000
tile,bench_window_end_ns,7974.5
tile,bench_window_start_ns,7290.41
tile,cell_area_um2,3500.56
tile,core_area_um2,10526.8
tile,die_area_um2,10974.7
tile,excepted_endpoints,0
tile,exceptions,4
tile,hold_slack_ns,0.008342
tile,period_ns,1.01725
tile,power_mw,21.1407
tile,setup_slack_ns,0.029656
tile,synth_cells,18078
tile,timed_endpoints,19872
tile,wire_length_um,172454
