name,figure,value
rq_decoder,bench_cycles,70167
rq_decoder,bench_peak_share_pct,68.41
rq_decoder,bench_workload_end_ns,73957.5
rq_decoder,bench_workload_start_ns,195.05
rq_decoder,cell_area_um2,13784.9
rq_decoder,core_area_um2,106690
rq_decoder,die_area_um2,109548
rq_decoder,excepted_endpoints,776
rq_decoder,exceptions,28
rq_decoder,hold_slack_ns,0.009346
rq_decoder,max_delays_ns,15.833
rq_decoder,period_ns,0.833
rq_decoder,power_mw,131.264
rq_decoder,setup_slack_ns,0.022136
rq_decoder,synth_cells,74790
rq_decoder,timed_endpoints,78582
rq_decoder,wire_length_um,1.45352e+06
rq_decoder_eco1,bench_cycles,70167
rq_decoder_eco1,bench_decode_share_pct,54.21
rq_decoder_eco1,bench_peak_share_pct,68.41
rq_decoder_eco1,bench_workload_end_ns,73957.5
rq_decoder_eco1,bench_workload_start_ns,195.05
rq_decoder_eco1,cell_area_um2,13860.3
rq_decoder_eco1,core_area_um2,106690
rq_decoder_eco1,die_area_um2,109548
rq_decoder_eco1,excepted_endpoints,904
rq_decoder_eco1,exceptions,28
rq_decoder_eco1,hold_slack_ns,0.008006
rq_decoder_eco1,max_delays_ns,15.833
rq_decoder_eco1,period_ns,0.833
rq_decoder_eco1,power_mw,131.476
rq_decoder_eco1,setup_slack_ns,0.020574
rq_decoder_eco1,synth_cells,75208
rq_decoder_eco1,timed_endpoints,78974
rq_decoder_eco1,wire_length_um,1.46344e+06
