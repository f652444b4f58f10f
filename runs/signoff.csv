name,figure,value
cbe_core,bench_frame_cycles,1024
cbe_core,bench_mask_latency_cycles,11
cbe_core,bench_sweep_end_ns,96258
cbe_core,bench_sweep_start_ns,78459.3
cbe_core,cell_area_um2,720295
cbe_core,core_area_um2,1.85918e+06
cbe_core,die_area_um2,1.85918e+06
cbe_core,excepted_endpoints,0
cbe_core,exceptions,4
cbe_core,hold_slack_ns,0.033007
cbe_core,period_ns,8.695
cbe_core,power_mw,54.6795
cbe_core,setup_slack_ns,0.149656
cbe_core,synth_cells,47993
cbe_core,timed_endpoints,20914
cbe_core,wire_length_um,2.57077e+06
cbe_top,bench_frame_cycles,1024
cbe_top,bench_mask_latency_cycles,12
cbe_top,bench_sweep_end_ns,96145
cbe_top,bench_sweep_start_ns,78441.9
cbe_top,cell_area_um2,129173
cbe_top,core_area_um2,3.85165e+06
cbe_top,die_area_um2,3.92183e+06
cbe_top,excepted_endpoints,1196
cbe_top,exceptions,16
cbe_top,hold_slack_ns,0.076327
cbe_top,max_delays_ns,8.695
cbe_top,period_ns,8.695
cbe_top,power_mw,126.968
cbe_top,setup_slack_ns,0.584016
cbe_top,synth_cells,2580
cbe_top,timed_endpoints,13176
cbe_top,wire_length_um,511324
