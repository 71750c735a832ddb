name,figure,value
arf_lane,bench_beat_cycles,4
arf_lane,bench_cycles,59747
arf_lane,cell_area_um2,617390
arf_lane,core_area_um2,1.31505e+06
arf_lane,die_area_um2,1.3464e+06
arf_lane,excepted_endpoints,0
arf_lane,exceptions,2
arf_lane,hold_slack_ns,0.077443
arf_lane,period_ns,8.695
arf_lane,power_mw,20.2894
arf_lane,setup_slack_ns,0.62004
arf_lane,synth_cells,31928
arf_lane,timed_endpoints,18236
arf_lane,wire_length_um,2.54381e+06
arf_top,bench_beat_cycles,4
arf_top,bench_cycles,59747
arf_top,cell_area_um2,454767
arf_top,core_area_um2,9.63084e+06
arf_top,die_area_um2,9.7344e+06
arf_top,excepted_endpoints,1272
arf_top,exceptions,12
arf_top,hold_slack_ns,0.073821
arf_top,max_delays_ns,8.695
arf_top,period_ns,8.695
arf_top,power_mw,98.4498
arf_top,setup_slack_ns,1.30992
arf_top,synth_cells,8870
arf_top,timed_endpoints,21912
arf_top,wire_length_um,5.08716e+06
