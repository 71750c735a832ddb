# Pins: each level keeps release 1.0's pin order, so every pin is placed where that release put it, as
# its hand-off pin order file gives (edge, layer and centre). The lane's input stream sits on its north
# edge and its output and south calibration on the south edge, clear of the buffer macros; the top's
# input stream and core clock are north centre, its output stream south centre, ring and scan west.
# Pin shapes are those of release 1.0: 0.2 x 0.72 um across the edge on the vertical layers.

set pin_order_file tests/fixtures/release_1.0/${level}_pin_order.tsv
set pin_size(Metal2) {0.2 0.72}
set pin_size(Metal4) {0.2 0.72}
set pin_size(Metal3) {0.72 0.2}

set handle [open $pin_order_file r]
gets $handle header
set placed 0
while {[gets $handle line] >= 0} {
  lassign [split $line \t] pin direction edge order layer x y
  if {[$block findBTerm $pin] eq "NULL"} {
    error "pin order names $pin, which $level does not have"
  }
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $pin_size($layer)
  incr placed
}
close $handle

set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$placed != $signal_ports} {
  error "pin order places $placed pins, and $level has $signal_ports signal ports"
}
puts "pins: $placed placed from $pin_order_file"
