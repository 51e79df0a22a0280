name,figure,value
rast_engine-a,bench_cycles,8944
rast_engine-a,bench_render_end_ns,8613.8
rast_engine-a,bench_render_start_ns,538.9
rast_engine-a,bench_tile_time_ratio,1.0415
rast_engine-a,cell_area_um2,10341.1
rast_engine-a,core_area_um2,22201.8
rast_engine-a,die_area_um2,22878.3
rast_engine-a,excepted_endpoints,0
rast_engine-a,exceptions,2
rast_engine-a,hold_slack_ns,0.007302
rast_engine-a,period_ns,0.943
rast_engine-a,power_mw,44.1903
rast_engine-a,setup_slack_ns,0.066927
rast_engine-a,synth_cells,67415
rast_engine-a,timed_endpoints,43912
rast_engine-a,wire_length_um,383674
rast_engine-b,bench_cycles,8944
rast_engine-b,bench_render_end_ns,8613.8
rast_engine-b,bench_render_start_ns,538.9
rast_engine-b,bench_tile_time_ratio,1.0415
rast_engine-b,cell_area_um2,10351.6
rast_engine-b,core_area_um2,21430.1
rast_engine-b,die_area_um2,22103.4
rast_engine-b,excepted_endpoints,0
rast_engine-b,exceptions,2
rast_engine-b,hold_slack_ns,0.007358
rast_engine-b,period_ns,0.943
rast_engine-b,power_mw,44.3352
rast_engine-b,setup_slack_ns,0.063902
rast_engine-b,synth_cells,67415
rast_engine-b,timed_endpoints,43912
rast_engine-b,wire_length_um,382931
scrubbird_rast-a,bench_cycles,8944
scrubbird_rast-a,bench_render_end_ns,8613.8
scrubbird_rast-a,bench_render_start_ns,538.9
scrubbird_rast-a,bench_tile_time_ratio,1.0415
scrubbird_rast-a,cell_area_um2,9532.51
scrubbird_rast-a,core_area_um2,126645
scrubbird_rast-a,die_area_um2,127462
scrubbird_rast-a,excepted_endpoints,352
scrubbird_rast-a,exceptions,14
scrubbird_rast-a,hold_slack_ns,0.005573
scrubbird_rast-a,max_delays_ns,13.443
scrubbird_rast-a,period_ns,0.943
scrubbird_rast-a,power_mw,234.672
scrubbird_rast-a,setup_slack_ns,0.087023
scrubbird_rast-a,synth_cells,33731
scrubbird_rast-a,timed_endpoints,75418
scrubbird_rast-a,wire_length_um,641017
scrubbird_rast-b,bench_cycles,8944
scrubbird_rast-b,bench_render_end_ns,8613.8
scrubbird_rast-b,bench_render_start_ns,538.9
scrubbird_rast-b,bench_tile_time_ratio,1.0415
scrubbird_rast-b,cell_area_um2,9639.46
scrubbird_rast-b,core_area_um2,120116
scrubbird_rast-b,die_area_um2,120919
scrubbird_rast-b,excepted_endpoints,352
scrubbird_rast-b,exceptions,14
scrubbird_rast-b,hold_slack_ns,0.007061
scrubbird_rast-b,max_delays_ns,13.443
scrubbird_rast-b,period_ns,0.943
scrubbird_rast-b,power_mw,235.236
scrubbird_rast-b,setup_slack_ns,0.051651
scrubbird_rast-b,synth_cells,33731
scrubbird_rast-b,timed_endpoints,75418
scrubbird_rast-b,wire_length_um,648268
