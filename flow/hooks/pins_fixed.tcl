# Pins held at a released top's positions
#
# Reads PIN_POSITIONS (place_pin commands, flow/stoat_amo/pins_release_1_0.tcl)
# before the flow's pin placement (PRE_IO_PLACEMENT_TCL). Places every port
# of the design (supplies aside) there as fixed, so that the flow's place_pins moves none and
# the top's pins stay where release 1.0 put them, whatever its netlist does
# to the pin order. Fails on a port that the file does not place and on a
# line that names no port of the design. Writes nothing; the flow saves the
# database and writes the pin placement it ends with.

set placed {}
set file [open $::env(PIN_POSITIONS) r]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {![regexp {^place_pin -pin_name (\S+) } $line -> port]} {
    error "pins_fixed: unparsed line: $line"
  }
  if {[get_ports -quiet $port] eq {}} {
    error "pins_fixed: $::env(PIN_POSITIONS) places $port, which the design does not have"
  }
  eval $line
  lappend placed $port
}
close $file

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "pins_fixed: port [$bterm getName] has no position in $::env(PIN_POSITIONS)"
  }
}
puts "pins_fixed: [llength $placed] ports held at the positions of $::env(PIN_POSITIONS)"
