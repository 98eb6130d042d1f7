# Macro placement
#
# Reads FLOORPLAN_DATA (floorplan_macros: instance pattern, master, x, y,
# orientation, pin side). Places and fixes every block instance of the design
# at the slot that its name and master match. Writes nothing; the flow saves
# the database.

uplevel #0 [list source $::env(FLOORPLAN_DATA)]
set block [ord::get_db_block]
set used_slots {}

# Place each macro at its slot
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set slot {}
  foreach entry $::floorplan_macros {
    lassign $entry pattern master_name
    if {$master_name eq [$master getName] && [string match $pattern [$inst getName]]} {
      set slot $entry
      break
    }
  }
  if {$slot eq {}} {
    error "macros: no floorplan slot for [$inst getName] ([$master getName])"
  }
  if {[lsearch -exact $used_slots $slot] >= 0} {
    error "macros: slot [lindex $slot 0] matches more than one instance"
  }
  lappend used_slots $slot
  lassign $slot pattern master_name x y orientation side
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "macros: [$inst getName] at $x $y $orientation, pins face $side"
}

# Fail on a slot that nothing filled
foreach entry $::floorplan_macros {
  if {[lsearch -exact $used_slots $entry] < 0} {
    error "macros: no instance for slot [lindex $entry 0]"
  }
}
