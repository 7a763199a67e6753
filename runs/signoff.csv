name,figure,value
scl_pipe,bench_cycles,10244
scl_pipe,bench_pair_mpixel_per_s,236.1
scl_pipe,bench_pair_mpixel_per_s_frame,212.4
scl_pipe,cell_area_um2,674601
scl_pipe,core_area_um2,1.87618e+06
scl_pipe,die_area_um2,1.9352e+06
scl_pipe,excepted_endpoints,0
scl_pipe,exceptions,4
scl_pipe,hold_slack_ns,0.002983
scl_pipe,period_ns,8.47
scl_pipe,power_mw,51.5621
scl_pipe,setup_slack_ns,0.078782
scl_pipe,synth_cells,37456
scl_pipe,timed_endpoints,12361
scl_pipe,wire_length_um,2.97019e+06
