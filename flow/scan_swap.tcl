# Scan flops in place of plain ones, with their enable on scan_en; chains are stitched after placement

# The scan masters have two more pins, so each flop is rebuilt under its own name with its nets moved over.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set db [ord::get_db]
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_map [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  set scan_master [$db findMaster [dict get $scan_map [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net
}
puts "scan: [llength $flops] flops swapped"
