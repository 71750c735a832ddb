# Timing of the placed database in one mode and corner, from a fresh session

source flow/config.tcl
set corner $::env(FLOW_CORNER)
source flow/libraries.tcl
set_thread_count $thread_count

read_db $build_dir/place.odb
read_sdc $::env(FLOW_SDC)
source $rc_settings
set_routing_layers -signal $min_layer-$max_layer
estimate_parasitics -placement

set mode [lindex [split [file tail $::env(FLOW_SDC)] .] 1]
set report $build_dir/reports/timing_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $report
report_checks -path_delay max -format end -group_path_count 20 >> $report
puts "timing $level $mode $corner: setup WNS [format %.3f [sta::worst_slack -max]] ns, TNS [format %.3f [sta::total_negative_slack -max]] ns, hold with ideal clocks [format %.3f [sta::worst_slack -min]] ns"
