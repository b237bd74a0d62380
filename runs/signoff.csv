name,figure,value
rq_decoder,bench_cycles,70167
rq_decoder,bench_decode_share_pct,54.21
rq_decoder,bench_peak_share_pct,68.41
rq_decoder,bench_workload_end_ns,73957.5
rq_decoder,bench_workload_start_ns,195.05
rq_decoder,cell_area_um2,14147.2
rq_decoder,core_area_um2,106690
rq_decoder,die_area_um2,109548
rq_decoder,excepted_endpoints,908
rq_decoder,exceptions,28
rq_decoder,hold_slack_ns,0.00779
rq_decoder,max_delays_ns,15.833
rq_decoder,period_ns,0.833
rq_decoder,power_mw,77.7823
rq_decoder,setup_slack_ns,0.101062
rq_decoder,synth_cells,76858
rq_decoder,timed_endpoints,80288
rq_decoder,wire_length_um,1.44984e+06
rq_decoder_1300,bench_cycles,70167
rq_decoder_1300,bench_decode_share_pct,54.21
rq_decoder_1300,bench_peak_share_pct,68.41
rq_decoder_1300,bench_workload_end_ns,73957.5
rq_decoder_1300,bench_workload_start_ns,195.05
rq_decoder_1300,cell_area_um2,14147.2
rq_decoder_1300,core_area_um2,106690
rq_decoder_1300,die_area_um2,109548
rq_decoder_1300,excepted_endpoints,908
rq_decoder_1300,exceptions,28
rq_decoder_1300,hold_slack_ns,0.00779
rq_decoder_1300,max_delays_ns,15.769
rq_decoder_1300,period_ns,0.769
rq_decoder_1300,power_mw,81.34
rq_decoder_1300,setup_slack_ns,0.037062
rq_decoder_1300,synth_cells,76858
rq_decoder_1300,timed_endpoints,80288
rq_decoder_1300,wire_length_um,1.44984e+06
