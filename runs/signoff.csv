name,figure,value
vlsu,bench_load_latency,9
vlsu,bench_stream_cycles,64
vlsu,cell_area_um2,4282.99
vlsu,core_area_um2,134905
vlsu,die_area_um2,135299
vlsu,excepted_endpoints,104
vlsu,exceptions,3
vlsu,hold_slack_ns,0.005878
vlsu,period_ns,0.8138
vlsu,power_mw,285.885
vlsu,setup_slack_ns,0.005918
vlsu,synth_cells,16007
vlsu,timed_endpoints,23047
vlsu,wire_length_um,956352
vlsu_slice,bench_load_latency,9
vlsu_slice,bench_stream_cycles,64
vlsu_slice,cell_area_um2,2989.03
vlsu_slice,core_area_um2,12317.2
vlsu_slice,die_area_um2,12816.4
vlsu_slice,excepted_endpoints,0
vlsu_slice,exceptions,1
vlsu_slice,hold_slack_ns,0.004563
vlsu_slice,period_ns,0.8138
vlsu_slice,power_mw,32.9233
vlsu_slice,setup_slack_ns,0.006367
vlsu_slice,synth_cells,13009
vlsu_slice,timed_endpoints,25213
vlsu_slice,wire_length_um,162489
