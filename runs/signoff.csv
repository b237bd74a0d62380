name,figure,value
rq_decoder,bench_cycles,70167
rq_decoder,bench_decode_share_pct,54.21
rq_decoder,bench_peak_share_pct,68.41
rq_decoder,bench_workload_end_ns,73957.5
rq_decoder,bench_workload_start_ns,195.05
rq_decoder,cell_area_um2,13910.6
rq_decoder,core_area_um2,106690
rq_decoder,die_area_um2,109548
rq_decoder,excepted_endpoints,892
rq_decoder,exceptions,28
rq_decoder,hold_slack_ns,0.009275
rq_decoder,max_delays_ns,15.833
rq_decoder,period_ns,0.833
rq_decoder,power_mw,76.7862
rq_decoder,setup_slack_ns,0.009349
rq_decoder,synth_cells,75402
rq_decoder,timed_endpoints,79014
rq_decoder,wire_length_um,1.4491e+06
