# Hold repair on the routed database
#
# Reads the routed database in the detailed router's own session (sourced by
# post_detail_route.tcl, with the global routes in memory), RCX_RULES,
# CORNERS, OR_SEED, STOAT_SDC_FILE and ROUTE_HOLD_SLACK_MARGIN (ps). Writes
# RESULTS_DIR/5_2_route_pre_hold.odb (the routed database before the repair)
# with its extraction, RESULTS_DIR/5_2_route_pre_hold.spef, the extraction
# after the repair, RESULTS_DIR/5_2_route_hold.spef, and
# REPORTS_DIR/hold_eco.rpt (slack before and after, the cells added).
#
# The earlier repairs see estimated wires, whose clock arrivals can be off
# by ten ps or more from the extracted ones. This repair extracts the routed
# wires, reads them for each corner, and repairs hold to the margin that
# covers the rest: the step from this extraction to sign-off's. Only the
# added hold cells are placed; every other cell stays where it was routed,
# and only the nets that the new cells cut are routed again.

set block [ord::get_db_block]
set margin $::env(ROUTE_HOLD_SLACK_MARGIN)
set eco_lines {}
write_db $::env(RESULTS_DIR)/5_2_route_pre_hold.odb

# Read the extracted wires at each corner
proc hold_eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Worst setup and hold at each corner, for the report
proc hold_eco_slack {when} {
  set lines {}
  foreach corner $::env(CORNERS) {
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0] slack]
    lappend lines [format "hold_eco: %s, %s: setup %.1f ps, hold %.1f ps" $when $corner $setup $hold]
  }
  return $lines
}

hold_eco_extract $::env(RESULTS_DIR)/5_2_route_pre_hold.spef
set ::clock_tree_built 1
read_sdc $::env(STOAT_SDC_FILE)
set_propagated_clock [all_clocks]
lappend eco_lines {*}[hold_eco_slack "routed, before repair"]

# Hold every routed cell in place, so that only the new cells move
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Repair hold with the hold cells free
global_route -start_incremental
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $margin -hold_missed_only -verbose
set_dont_use $hold_cells
detailed_placement

# Free the routed cells again, and cut the wires of every net on a new cell
set added 0
set rerouted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [dict get $before $name]
    continue
  }
  incr added
  lappend eco_lines "hold_eco: added $name [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
global_route -end_incremental
puts "hold_eco: $added cells added, [dict size $rerouted] nets routed again"

# Route the cut nets, then time the result on its own extraction
if {$added > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_hold_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
}
hold_eco_extract $::env(RESULTS_DIR)/5_2_route_hold.spef
lappend eco_lines {*}[hold_eco_slack "after repair"]
set report [open $::env(REPORTS_DIR)/hold_eco.rpt w]
puts $report "hold_eco: margin $margin ps, $added cells added, [dict size $rerouted] nets routed again"
puts $report [join $eco_lines "\n"]
close $report
foreach line $eco_lines {
  if {![string match "hold_eco: added *" $line]} {
    puts $line
  }
}
