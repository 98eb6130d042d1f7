# Placed netlist for the equivalence check
#
# Reads DATABASE. Writes NETLIST, the placed netlist without the cells that
# have no function (taps, fillers, end caps), and CHECK_NETLIST, the same
# without the output ports of REMOVE_PORTS, which the reference also lacks.

read_db $::env(DATABASE)
set block [ord::get_db_block]

# List the masters without function
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {WELLTAP|SPACER|ENDCAP|ANTENNA} [$master getType]]} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
puts "placed_netlist: left out $physical"

# Write the netlist
write_verilog -remove_cells $physical $::env(NETLIST)

# Take the ports off the copy
# The scan chains drive these outputs, which the RTL ties low.
set removed 0
foreach pattern $::env(REMOVE_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match "$pattern\\\[*" [$bterm getName]] || [$bterm getName] eq $pattern} {
      odb::dbBTerm_destroy $bterm
      incr removed
    }
  }
}
if {$removed == 0} {
  puts "placed_netlist: no port matches $::env(REMOVE_PORTS)"
  exit 1
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
puts "placed_netlist: $removed ports left out of $::env(CHECK_NETLIST)"
