name,figure,value
pcd_slice,bench_literal_cycles,6
pcd_slice,bench_literal_loop_cycles,12
pcd_slice,bench_slice_symbols_per_cycle,1
pcd_slice,cell_area_um2,9502.78
pcd_slice,core_area_um2,41751
pcd_slice,die_area_um2,42644.9
pcd_slice,excepted_endpoints,118
pcd_slice,exceptions,14
pcd_slice,hold_slack_ns,0.010032
pcd_slice,max_delays_ns,0.8333
pcd_slice,period_ns,0.8333
pcd_slice,power_mw,141.466
pcd_slice,setup_slack_ns,0.001938
pcd_slice,synth_cells,55769
pcd_slice,timed_endpoints,74998
pcd_slice,wire_length_um,593148
pcd_top,bench_literal_cycles,6
pcd_top,bench_literal_loop_cycles,12
pcd_top,bench_slice_symbols_per_cycle,1
pcd_top,cell_area_um2,2547.99
pcd_top,core_area_um2,314929
pcd_top,die_area_um2,317448
pcd_top,excepted_endpoints,12
pcd_top,exceptions,16
pcd_top,hold_slack_ns,0.000133
pcd_top,max_delays_ns,10.8333
pcd_top,period_ns,0.8333
pcd_top,power_mw,865.203
pcd_top,setup_slack_ns,0.004595
pcd_top,synth_cells,10188
pcd_top,timed_endpoints,23850
pcd_top,wire_length_um,435760
