# Pin access obstructions removed
#
# Reads the database after detailed routing (POST_DETAIL_ROUTE_TCL) and
# removes the V4 obstructions that route_layers.tcl put over the SRAM pins,
# so that the final database and DEF carry none. Writes nothing; the flow
# saves the database.

set removed 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "V4"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "route_obstructions_off: $removed obstructions removed"
