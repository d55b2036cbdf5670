name,figure,value
ldpc_dec,bench_frame_cycles,41324
ldpc_dec,bench_iteration_cycles,3277
ldpc_dec,bench_iterations,5
ldpc_dec,cell_area_um2,11487.8
ldpc_dec,circulant_cycles,2.13346
ldpc_dec,core_area_um2,92898.5
ldpc_dec,die_area_um2,98285.4
ldpc_dec,excepted_endpoints,614
ldpc_dec,exceptions,14
ldpc_dec,frame_cycles_200,680339
ldpc_dec,hold_slack_ns,0.010584
ldpc_dec,max_delays_ns,19.4
ldpc_dec,period_ns,1
ldpc_dec,power_mw,65.6913
ldpc_dec,setup_slack_ns,0.02001
ldpc_dec,synth_cells,63527
ldpc_dec,timed_endpoints,66848
ldpc_dec,wire_length_um,682400
