name,figure,value
harq_buffer,bench_burst_accept_min16,16
harq_buffer,bench_burst_repeat_accept_min16,16
harq_buffer,bench_burst_retx_accept_bound16,6.28
harq_buffer,bench_burst_retx_accept_mean16,16
harq_buffer,bench_burst_retx_accept_min16,16
harq_buffer,bench_cycles,10013
harq_buffer,bench_filler_accept_min16,16
harq_buffer,bench_late_grant_accept_min16,16
harq_buffer,bench_llr_accept_min16,16
harq_buffer,bench_one_block_accept_min16,16
harq_buffer,bench_read_latency_max,10
harq_buffer,bench_retx_accept_bound16,11.36
harq_buffer,bench_retx_accept_mean16,14.59
harq_buffer,bench_retx_accept_min16,0
harq_buffer,bench_retx_paced_mean16,12.41
harq_buffer,cell_area_um2,10495.7
harq_buffer,core_area_um2,198151
harq_buffer,die_area_um2,200467
harq_buffer,excepted_endpoints,1172
harq_buffer,exceptions,20
harq_buffer,hold_slack_ns,0.013488
harq_buffer,max_delays_ns,10.943
harq_buffer,period_ns,0.943
harq_buffer,power_mw,343.564
harq_buffer,setup_slack_ns,0.041215
harq_buffer,synth_cells,44197
harq_buffer,timed_endpoints,64632
harq_buffer,wire_length_um,1.29409e+06
harq_slice,bench_burst_accept_min16,16
harq_slice,bench_burst_repeat_accept_min16,16
harq_slice,bench_burst_retx_accept_bound16,6.28
harq_slice,bench_burst_retx_accept_mean16,16
harq_slice,bench_burst_retx_accept_min16,16
harq_slice,bench_cycles,10013
harq_slice,bench_filler_accept_min16,16
harq_slice,bench_late_grant_accept_min16,16
harq_slice,bench_llr_accept_min16,16
harq_slice,bench_one_block_accept_min16,16
harq_slice,bench_read_latency_max,10
harq_slice,bench_retx_accept_bound16,11.36
harq_slice,bench_retx_accept_mean16,14.59
harq_slice,bench_retx_accept_min16,0
harq_slice,bench_retx_paced_mean16,12.41
harq_slice,cell_area_um2,5962.4
harq_slice,core_area_um2,15838.5
harq_slice,die_area_um2,16402.5
harq_slice,excepted_endpoints,0
harq_slice,exceptions,4
harq_slice,hold_slack_ns,0.003139
harq_slice,period_ns,0.943
harq_slice,power_mw,39.9996
harq_slice,setup_slack_ns,0.018088
harq_slice,synth_cells,34688
harq_slice,timed_endpoints,27730
harq_slice,wire_length_um,342180
