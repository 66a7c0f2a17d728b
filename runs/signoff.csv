name,figure,value
kirton_rce,bench_frame_cycles,128
kirton_rce,bench_frame_cycles_cold,130
kirton_rce,cell_area_um2,8678.92
kirton_rce,core_area_um2,25662.1
kirton_rce,die_area_um2,27116.4
kirton_rce,excepted_endpoints,704
kirton_rce,exceptions,15
kirton_rce,hold_slack_ns,0.008418
kirton_rce,max_delays_ns,15.176
kirton_rce,period_ns,1.176
kirton_rce,power_mw,87.3055
kirton_rce,setup_slack_ns,0.077166
kirton_rce,synth_cells,52286
kirton_rce,timed_endpoints,53138
kirton_rce,wire_length_um,439305
