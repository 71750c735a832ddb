name,figure,value
arf_lane,bench_beat_cycles,4
arf_lane,bench_cycles,59747
arf_lane,cell_area_um2,599316
arf_lane,core_area_um2,1.31505e+06
arf_lane,die_area_um2,1.3464e+06
arf_lane,excepted_endpoints,0
arf_lane,exceptions,2
arf_lane,hold_slack_ns,0.072387
arf_lane,period_ns,8.695
arf_lane,power_mw,21.6948
arf_lane,setup_slack_ns,0.987915
arf_lane,synth_cells,32323
arf_lane,timed_endpoints,18202
arf_lane,wire_length_um,2.32166e+06
arf_top,bench_beat_cycles,4
arf_top,bench_cycles,59747
arf_top,cell_area_um2,436610
arf_top,core_area_um2,9.63084e+06
arf_top,die_area_um2,9.7344e+06
arf_top,excepted_endpoints,1250
arf_top,exceptions,12
arf_top,hold_slack_ns,0.079792
arf_top,max_delays_ns,8.695
arf_top,period_ns,8.695
arf_top,power_mw,106.678
arf_top,setup_slack_ns,1.31974
arf_top,synth_cells,9024
arf_top,timed_endpoints,21830
arf_top,wire_length_um,4.96339e+06
