# Repair after the clock tree
#
# Reads the database after the tree (POST_CTS_TCL), STOAT_SDC_FILE (the
# level's SDC, read with STOAT_MODE and CLOCK_PERIOD_PS from the environment)
# and HOLD_SLACK_MARGIN. Reads the SDC again with the tree built, so that
# the port budgets count from the mean clock arrival, repairs setup and then
# hold, and legalizes.
# Prints the SLVT share of the cells. Writes nothing; the flow saves the
# database and its SDC.

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(STOAT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "post_cts: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold with its margin
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize the new and resized cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "post_cts: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Report the SLVT share of the logic cells
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
puts [format "post_cts: SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
