name,figure,value
arf_lane,bench_beat_cycles,4
arf_lane,bench_cycles,59747
arf_lane,cell_area_um2,615118
arf_lane,core_area_um2,1.31505e+06
arf_lane,die_area_um2,1.3464e+06
arf_lane,excepted_endpoints,0
arf_lane,exceptions,2
arf_lane,hold_slack_ns,0.061108
arf_lane,period_ns,8.695
arf_lane,power_mw,20.6803
arf_lane,setup_slack_ns,0.878818
arf_lane,synth_cells,31928
arf_lane,timed_endpoints,18236
arf_lane,wire_length_um,2.51482e+06
arf_lane_metal_fix,bench_beat_cycles,4
arf_lane_metal_fix,bench_cycles,59747
arf_lane_metal_fix,cell_area_um2,615118
arf_lane_metal_fix,core_area_um2,1.31505e+06
arf_lane_metal_fix,die_area_um2,1.3464e+06
arf_lane_metal_fix,excepted_endpoints,0
arf_lane_metal_fix,exceptions,2
arf_lane_metal_fix,hold_slack_ns,0.061094
arf_lane_metal_fix,period_ns,8.695
arf_lane_metal_fix,power_mw,20.6819
arf_lane_metal_fix,setup_slack_ns,0.73145
arf_lane_metal_fix,synth_cells,31928
arf_lane_metal_fix,timed_endpoints,18240
arf_lane_metal_fix,wire_length_um,2.51652e+06
arf_top,bench_beat_cycles,4
arf_top,bench_cycles,59747
arf_top,cell_area_um2,458791
arf_top,core_area_um2,9.63084e+06
arf_top,die_area_um2,9.7344e+06
arf_top,excepted_endpoints,1268
arf_top,exceptions,12
arf_top,hold_slack_ns,0.087553
arf_top,max_delays_ns,8.695
arf_top,period_ns,8.695
arf_top,power_mw,101.385
arf_top,setup_slack_ns,1.73107
arf_top,synth_cells,8870
arf_top,timed_endpoints,21910
arf_top,wire_length_um,4.96883e+06
arf_top_metal_fix,bench_beat_cycles,4
arf_top_metal_fix,bench_cycles,59830
arf_top_metal_fix,cell_area_um2,458791
arf_top_metal_fix,core_area_um2,9.63084e+06
arf_top_metal_fix,die_area_um2,9.7344e+06
arf_top_metal_fix,excepted_endpoints,1268
arf_top_metal_fix,exceptions,12
arf_top_metal_fix,hold_slack_ns,0.087552
arf_top_metal_fix,max_delays_ns,8.695
arf_top_metal_fix,period_ns,8.695
arf_top_metal_fix,power_mw,101.376
arf_top_metal_fix,setup_slack_ns,1.73049
arf_top_metal_fix,synth_cells,8901
arf_top_metal_fix,timed_endpoints,21910
arf_top_metal_fix,wire_length_um,4.97972e+06
