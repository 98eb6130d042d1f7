# Pin regions by interface
#
# Reads FLOORPLAN_DATA (floorplan_pins: edge, from, to, port patterns).
# Constrains every port of the design to its interface's stretch of edge,
# for place_pins. Fails on a port that no pattern names.

uplevel #0 [list source $::env(FLOORPLAN_DATA)]
set named {}

# Constrain each interface
foreach entry $::floorplan_pins {
  lassign $entry edge low high patterns
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
    error "pins: no port matches $patterns"
  }
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  set_io_pin_constraint -pin_names $names -region $edge:$low-$high
  lappend named {*}$names
  puts "pins: [llength $names] ports of $patterns on $edge $low-$high um"
}

# Fail on a port without a region
foreach port [get_ports *] {
  if {[lsearch -exact $named [get_full_name $port]] < 0} {
    error "pins: port [get_full_name $port] has no region"
  }
}
