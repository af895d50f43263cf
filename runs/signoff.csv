name,figure,value
pcd_slice,bench_literal_cycles,6
pcd_slice,bench_literal_loop_cycles,12
pcd_slice,bench_slice_symbols_per_cycle,1
pcd_slice,cell_area_um2,9562.88
pcd_slice,core_area_um2,41155.1
pcd_slice,die_area_um2,42036.3
pcd_slice,excepted_endpoints,112
pcd_slice,exceptions,14
pcd_slice,hold_slack_ns,0.010135
pcd_slice,max_delays_ns,0.8333
pcd_slice,period_ns,0.8333
pcd_slice,power_mw,141.746
pcd_slice,setup_slack_ns,0.002453
pcd_slice,synth_cells,56082
pcd_slice,timed_endpoints,74780
pcd_slice,wire_length_um,565171
pcd_top,bench_literal_cycles,6
pcd_top,bench_literal_loop_cycles,12
pcd_top,bench_slice_symbols_per_cycle,1
pcd_top,cell_area_um2,2345.72
pcd_top,core_area_um2,317517
pcd_top,die_area_um2,319978
pcd_top,excepted_endpoints,12
pcd_top,exceptions,12
pcd_top,hold_slack_ns,0.006824
pcd_top,max_delays_ns,10.8333
pcd_top,period_ns,0.8333
pcd_top,power_mw,864.458
pcd_top,setup_slack_ns,-0.01108
pcd_top,synth_cells,10175
pcd_top,timed_endpoints,23796
pcd_top,wire_length_um,389590
