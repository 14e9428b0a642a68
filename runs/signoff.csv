name,figure,value
amxeq_slice,bench_chain_latency_cycles,2
amxeq_slice,bench_lms_block_cycles,24586
amxeq_slice,bench_samples_per_cycle,4
amxeq_slice,bench_window_latency_cycles,6
amxeq_slice,cell_area_um2,6334.75
amxeq_slice,core_area_um2,38214.8
amxeq_slice,die_area_um2,39999.4
amxeq_slice,excepted_endpoints,154
amxeq_slice,exceptions,22
amxeq_slice,hold_slack_ns,0.009964
amxeq_slice,max_delays_ns,10.9143
amxeq_slice,period_ns,0.914286
amxeq_slice,power_mw,143.893
amxeq_slice,setup_slack_ns,0.018218
amxeq_slice,synth_cells,37907
amxeq_slice,timed_endpoints,22438
amxeq_slice,wire_length_um,382894
amxeq_slice_150,bench_chain_latency_cycles,2
amxeq_slice_150,bench_lms_block_cycles,24586
amxeq_slice_150,bench_samples_per_cycle,4
amxeq_slice_150,bench_window_latency_cycles,6
amxeq_slice_150,cell_area_um2,6550.95
amxeq_slice_150,core_area_um2,38214.8
amxeq_slice_150,die_area_um2,39999.4
amxeq_slice_150,excepted_endpoints,154
amxeq_slice_150,exceptions,22
amxeq_slice_150,hold_slack_ns,0.011428
amxeq_slice_150,max_delays_ns,10.8533
amxeq_slice_150,period_ns,0.853333
amxeq_slice_150,power_mw,155.032
amxeq_slice_150,setup_slack_ns,0.01217
amxeq_slice_150,synth_cells,39211
amxeq_slice_150,timed_endpoints,22438
amxeq_slice_150,wire_length_um,396184
amxeq_slice_eco,bench_chain_latency_cycles,2
amxeq_slice_eco,bench_lms_block_cycles,24588
amxeq_slice_eco,bench_samples_per_cycle,4
amxeq_slice_eco,bench_window_latency_cycles,6
amxeq_slice_eco,cell_area_um2,6374.3
amxeq_slice_eco,core_area_um2,38214.8
amxeq_slice_eco,die_area_um2,39999.4
amxeq_slice_eco,excepted_endpoints,154
amxeq_slice_eco,exceptions,22
amxeq_slice_eco,hold_slack_ns,0.010779
amxeq_slice_eco,max_delays_ns,10.9143
amxeq_slice_eco,period_ns,0.914286
amxeq_slice_eco,power_mw,144.178
amxeq_slice_eco,setup_slack_ns,0.016987
amxeq_slice_eco,synth_cells,38624
amxeq_slice_eco,timed_endpoints,22438
amxeq_slice_eco,wire_length_um,394368
amxeq_slice_lp,bench_chain_latency_cycles,2
amxeq_slice_lp,bench_lms_block_cycles,24586
amxeq_slice_lp,bench_samples_per_cycle,4
amxeq_slice_lp,bench_window_latency_cycles,6
amxeq_slice_lp,cell_area_um2,6217.73
amxeq_slice_lp,cell_power_mw,18.8283
amxeq_slice_lp,core_area_um2,38214.8
amxeq_slice_lp,die_area_um2,39999.4
amxeq_slice_lp,excepted_endpoints,154
amxeq_slice_lp,exceptions,22
amxeq_slice_lp,hold_slack_ns,0.007982
amxeq_slice_lp,max_delays_ns,10.9143
amxeq_slice_lp,period_ns,0.914286
amxeq_slice_lp,power_mw,142.102
amxeq_slice_lp,setup_slack_ns,0.011319
amxeq_slice_lp,synth_cells,38800
amxeq_slice_lp,timed_endpoints,22442
amxeq_slice_lp,wire_length_um,440546
