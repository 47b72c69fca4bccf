name,figure,value
harq_buffer,bench_burst_accept_min16,16
harq_buffer,bench_burst_repeat_accept_min16,16
harq_buffer,bench_burst_retx_accept_bound16,6.28
harq_buffer,bench_burst_retx_accept_mean16,16
harq_buffer,bench_burst_retx_accept_min16,16
harq_buffer,bench_cycles,10003
harq_buffer,bench_filler_accept_min16,16
harq_buffer,bench_late_grant_accept_min16,16
harq_buffer,bench_llr_accept_min16,16
harq_buffer,bench_one_block_accept_min16,16
harq_buffer,bench_read_latency_max,10
harq_buffer,bench_retx_accept_bound16,11.36
harq_buffer,bench_retx_accept_mean16,14.6
harq_buffer,bench_retx_accept_min16,0
harq_buffer,bench_retx_paced_mean16,12.43
harq_buffer,cell_area_um2,10860.3
harq_buffer,core_area_um2,198985
harq_buffer,die_area_um2,201305
harq_buffer,excepted_endpoints,1172
harq_buffer,exceptions,20
harq_buffer,hold_slack_ns,0.013079
harq_buffer,max_delays_ns,10.943
harq_buffer,period_ns,0.943
harq_buffer,power_mw,345.09
harq_buffer,setup_slack_ns,0.032984
harq_buffer,synth_cells,42699
harq_buffer,timed_endpoints,64644
harq_buffer,wire_length_um,1.26237e+06
harq_slice,bench_burst_accept_min16,16
harq_slice,bench_burst_repeat_accept_min16,16
harq_slice,bench_burst_retx_accept_bound16,6.28
harq_slice,bench_burst_retx_accept_mean16,16
harq_slice,bench_burst_retx_accept_min16,16
harq_slice,bench_cycles,10003
harq_slice,bench_filler_accept_min16,16
harq_slice,bench_late_grant_accept_min16,16
harq_slice,bench_llr_accept_min16,16
harq_slice,bench_one_block_accept_min16,16
harq_slice,bench_read_latency_max,10
harq_slice,bench_retx_accept_bound16,11.36
harq_slice,bench_retx_accept_mean16,14.6
harq_slice,bench_retx_accept_min16,0
harq_slice,bench_retx_paced_mean16,12.43
harq_slice,cell_area_um2,5969.66
harq_slice,core_area_um2,15924.6
harq_slice,die_area_um2,16490.1
harq_slice,excepted_endpoints,0
harq_slice,exceptions,4
harq_slice,hold_slack_ns,0.005413
harq_slice,period_ns,0.943
harq_slice,power_mw,40.106
harq_slice,setup_slack_ns,0.013286
harq_slice,synth_cells,34989
harq_slice,timed_endpoints,27730
harq_slice,wire_length_um,349236
