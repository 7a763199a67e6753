name,figure,value
pawpaw_scl,bench_cycles,10244
pawpaw_scl,bench_pair_mpixel_per_s,236.1
pawpaw_scl,bench_pair_mpixel_per_s_frame,212.4
pawpaw_scl,cell_area_um2,266118
pawpaw_scl,core_area_um2,4.42772e+06
pawpaw_scl,die_area_um2,4.59422e+06
pawpaw_scl,excepted_endpoints,990
pawpaw_scl,exceptions,20
pawpaw_scl,hold_slack_ns,0.050457
pawpaw_scl,max_delays_ns,68.47
pawpaw_scl,period_ns,8.47
pawpaw_scl,power_mw,124.287
pawpaw_scl,setup_slack_ns,0.09284
pawpaw_scl,synth_cells,10795
pawpaw_scl,timed_endpoints,9966
pawpaw_scl,wire_length_um,1.13197e+06
pawpaw_scl_b,bench_cycles,10244
pawpaw_scl_b,bench_pair_mpixel_per_s,236.1
pawpaw_scl_b,bench_pair_mpixel_per_s_frame,212.4
pawpaw_scl_b,cell_area_um2,266118
pawpaw_scl_b,core_area_um2,4.42772e+06
pawpaw_scl_b,die_area_um2,4.59422e+06
pawpaw_scl_b,excepted_endpoints,992
pawpaw_scl_b,exceptions,20
pawpaw_scl_b,hold_slack_ns,0.050755
pawpaw_scl_b,max_delays_ns,68.47
pawpaw_scl_b,period_ns,8.47
pawpaw_scl_b,power_mw,124.82
pawpaw_scl_b,setup_slack_ns,0.004546
pawpaw_scl_b,synth_cells,10580
pawpaw_scl_b,timed_endpoints,9970
pawpaw_scl_b,wire_length_um,1.1381e+06
scl_pipe,bench_cycles,10244
scl_pipe,bench_pair_mpixel_per_s,236.1
scl_pipe,bench_pair_mpixel_per_s_frame,212.4
scl_pipe,cell_area_um2,672333
scl_pipe,core_area_um2,1.87618e+06
scl_pipe,die_area_um2,1.9352e+06
scl_pipe,excepted_endpoints,0
scl_pipe,exceptions,4
scl_pipe,hold_slack_ns,0.05187
scl_pipe,period_ns,8.47
scl_pipe,power_mw,51.5516
scl_pipe,setup_slack_ns,0.021182
scl_pipe,synth_cells,37456
scl_pipe,timed_endpoints,12361
scl_pipe,wire_length_um,2.96925e+06
scl_pipe_b,bench_cycles,10244
scl_pipe_b,bench_pair_mpixel_per_s,236.1
scl_pipe_b,bench_pair_mpixel_per_s_frame,212.4
scl_pipe_b,cell_area_um2,672333
scl_pipe_b,core_area_um2,1.87618e+06
scl_pipe_b,die_area_um2,1.9352e+06
scl_pipe_b,excepted_endpoints,0
scl_pipe_b,exceptions,4
scl_pipe_b,hold_slack_ns,0.054283
scl_pipe_b,period_ns,8.47
scl_pipe_b,power_mw,51.8124
scl_pipe_b,setup_slack_ns,0.020884
scl_pipe_b,synth_cells,37502
scl_pipe_b,timed_endpoints,12361
scl_pipe_b,wire_length_um,2.97269e+06
