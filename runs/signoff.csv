name,figure,value
arf_lane,bench_beat_cycles,4
arf_lane,bench_cycles,59747
arf_lane,cell_area_um2,604828
arf_lane,core_area_um2,1.31505e+06
arf_lane,die_area_um2,1.3464e+06
arf_lane,excepted_endpoints,0
arf_lane,exceptions,2
arf_lane,hold_slack_ns,0.060207
arf_lane,period_ns,8.695
arf_lane,power_mw,22.7426
arf_lane,setup_slack_ns,0.801254
arf_lane,synth_cells,32323
arf_lane,timed_endpoints,18202
arf_lane,wire_length_um,2.47392e+06
arf_lane_eco,bench_beat_cycles,4
arf_lane_eco,bench_cycles,59747
arf_lane_eco,cell_area_um2,611750
arf_lane_eco,core_area_um2,1.31505e+06
arf_lane_eco,die_area_um2,1.3464e+06
arf_lane_eco,excepted_endpoints,0
arf_lane_eco,exceptions,2
arf_lane_eco,hold_slack_ns,0.077556
arf_lane_eco,period_ns,8.695
arf_lane_eco,power_mw,23.3068
arf_lane_eco,setup_slack_ns,0.760016
arf_lane_eco,synth_cells,32323
arf_lane_eco,timed_endpoints,18202
arf_lane_eco,wire_length_um,2.4796e+06
arf_top,bench_beat_cycles,4
arf_top,bench_cycles,59747
arf_top,cell_area_um2,447790
arf_top,core_area_um2,9.63084e+06
arf_top,die_area_um2,9.7344e+06
arf_top,excepted_endpoints,1250
arf_top,exceptions,12
arf_top,hold_slack_ns,0.024101
arf_top,max_delays_ns,8.695
arf_top,period_ns,8.695
arf_top,power_mw,111.141
arf_top,setup_slack_ns,1.26683
arf_top,synth_cells,9024
arf_top,timed_endpoints,21830
arf_top,wire_length_um,5.05218e+06
arf_top_eco,bench_beat_cycles,4
arf_top_eco,bench_cycles,59747
arf_top_eco,cell_area_um2,458510
arf_top_eco,core_area_um2,9.63084e+06
arf_top_eco,die_area_um2,9.7344e+06
arf_top_eco,excepted_endpoints,1250
arf_top_eco,exceptions,12
arf_top_eco,hold_slack_ns,0.085445
arf_top_eco,max_delays_ns,8.695
arf_top_eco,period_ns,8.695
arf_top_eco,power_mw,114.115
arf_top_eco,setup_slack_ns,1.30991
arf_top_eco,synth_cells,9024
arf_top_eco,timed_endpoints,21830
arf_top_eco,wire_length_um,5.06498e+06
