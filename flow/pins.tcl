# Pins: each is placed where the level's pin order file gives (edge, layer and centre). That order is
# release 1.0's, moved onto revision 3.0's outline by scripts/derive_pin_order.py, with one more pin at
# each stream. The lane's input stream sits on its north edge and its output and south calibration on the
# south edge, clear of the buffer macros; the top's input stream and core clock are north centre, its
# output stream south centre, ring and scan west. Pin shapes are release 1.0's: 0.2 x 0.72 um across the
# edge on the vertical layers.

set pin_order_file flow/pin_order/${level}.tsv
set pin_size(Metal2) {0.2 0.72}
set pin_size(Metal4) {0.2 0.72}
set pin_size(Metal3) {0.72 0.2}

set handle [open $pin_order_file r]
while {[gets $handle header] >= 0 && [string match "#*" $header]} {}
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
