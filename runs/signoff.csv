name,figure,value
rast_tile,bench_cycles_per_splat,4
rast_tile,bench_idle_end_ns,14677.3
rast_tile,bench_idle_start_ns,13297.3
rast_tile,bench_load_end_ns,12708.8
rast_tile,bench_load_start_ns,3095.68
rast_tile,cell_area_um2,10787.8
rast_tile,core_area_um2,14929.3
rast_tile,die_area_um2,15495
rast_tile,excepted_endpoints,0
rast_tile,exceptions,1
rast_tile,hold_slack_ns,0.005546
rast_tile,period_ns,0.69
rast_tile,power_mw,42.4455
rast_tile,setup_slack_ns,0.016238
rast_tile,synth_cells,58064
rast_tile,timed_endpoints,73451
rast_tile,wire_length_um,518763
rast_top,bench_cycles_per_splat,4
rast_top,bench_idle_end_ns,14677.3
rast_top,bench_idle_start_ns,13297.3
rast_top,bench_load_end_ns,12708.8
rast_top,bench_load_start_ns,3095.68
rast_top,cell_area_um2,11045.7
rast_top,core_area_um2,180534
rast_top,die_area_um2,184271
rast_top,excepted_endpoints,1772
rast_top,exceptions,17
rast_top,hold_slack_ns,0.00608
rast_top,max_delays_ns,15.69
rast_top,period_ns,0.69
rast_top,power_mw,414.301
rast_top,setup_slack_ns,0.013947
rast_top,synth_cells,64643
rast_top,timed_endpoints,67846
rast_top,wire_length_um,720486
