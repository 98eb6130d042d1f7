# Routing layers, capacity and SRAM pin access
#
# Reads MIN_ROUTING_LAYER, MIN_CLK_ROUTING_LAYER, MAX_ROUTING_LAYER and the
# placed SRAMs (PRE_GLOBAL_ROUTE_TCL). Sets the layer ranges, cuts the global
# router's capacity more on the lowest layers, where pin access crowds the
# detailed router, than on the upper ones, and puts a V4 obstruction over
# each SRAM's pin edge, which route_obstructions_off.tcl removes after
# detailed routing. Writes nothing; the flow saves the database.
# Capacity is set here rather than in FASTROUTE_TCL, which the placer reads.

set low $::env(MIN_ROUTING_LAYER)
set high $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $low-$high -clock $::env(MIN_CLK_ROUTING_LAYER)-$high

# Cut capacity by layer
set_global_routing_layer_adjustment $low-$high 0.15
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
puts "route_layers: signals $low-$high, adjustment M2 0.5, M3 0.35, M4 and up 0.15"

# Keep V4 off the SRAM pins
# The SRAMs' M4 pins are 24 nm squares 24 nm from their own M4 rails. A V4
# on a pin that lies under an M5 track puts its M4 enclosure within spacing
# of a rail: 610 of 746 markers in the first bank route. From M4 alone, as on
# the other pin edges, the pins route clean.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set margin [expr {round(0.05 * $units)}]
set cut_layer [[ord::get_db_tech] findLayer V4]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  set x_low {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {$x_low eq {}} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
    }
    set x_low [expr {min($x_low, [$box xMin])}]
    set y_low [expr {min($y_low, [$box yMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    set y_high [expr {max($y_high, [$box yMax])}]
  }
  odb::dbObstruction_create $block $cut_layer [expr {$x_low - $margin}] $y_low \
    [expr {$x_high + $margin}] $y_high
  puts [format "route_layers: no V4 over the pins of %s, x %.3f to %.3f um" [$inst getName] \
    [expr {double($x_low - $margin) / $units}] [expr {double($x_high + $margin) / $units}]]
}
