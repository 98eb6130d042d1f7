# Repair after the clock tree
#
# Reads the database after the tree (POST_CTS_TCL), STOAT_SDC_FILE (the
# level's SDC, read with STOAT_MODE and CLOCK_PERIOD_PS from the environment),
# SCAN_ORDER_TCL (the scan order along the tree, if set) and
# CTS_HOLD_SLACK_MARGIN (ps). Reads the SDC again with the tree built, so
# that the port budgets count from the mean clock arrival, threads the scan
# chains along the tree, repairs setup and then hold, and legalizes. Hold
# repair may use the kit's hold cells (HB1xp67 to HB4xp67), which the
# platform's list of cells not to use otherwise bars, so that one cell can
# take a step that needs more than one buffer's delay.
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

# Thread the scan chains along the tree before any repair sees them
if {[info exists ::env(SCAN_ORDER_TCL)] && $::env(SCAN_ORDER_TCL) ne ""} {
  source $::env(SCAN_ORDER_TCL)
  estimate_parasitics -placement
}

# Repair setup, then hold with its margin, with the hold cells free; ends
# that meet the margin get no padding (laypnr's -hold_missed_only)
repair_timing_helper -setup
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(CTS_HOLD_SLACK_MARGIN) -hold_missed_only -verbose
set_dont_use $hold_cells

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
