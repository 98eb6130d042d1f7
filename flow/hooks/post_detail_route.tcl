# After detailed routing
#
# Reads the routed database (POST_DETAIL_ROUTE_TCL). Repairs hold on the
# extracted wires (hold_eco.tcl), while the SRAM pins' V4 obstructions still
# guide the router, then removes them (route_obstructions_off.tcl). Writes
# what those two write; the flow saves the database.

set hooks [file dirname [info script]]
source $hooks/hold_eco.tcl
source $hooks/route_obstructions_off.tcl
