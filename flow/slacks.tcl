# Worst setup and hold slack of one scene, over its path groups

proc scene_slack {scene delay} {
  with_output_to_variable text {report_checks -path_delay $delay -scenes $scene -format slack_only -digits 3}
  set worst ""
  foreach {line group slack} [regexp -all -inline -line {^(\S.*\S)\s+(-?[0-9.]+)$} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc scene_slacks {scene} {
  return "setup_wns_ns [scene_slack $scene max] hold_wns_ns [scene_slack $scene min]"
}
