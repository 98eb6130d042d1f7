# 978 MHz timing ECO round
#
# Reads BASE/6_final.odb and BASE/6_final.spef (the base revision's routed
# database), the SS and FF Liberty as two corners, and the revision's SDC
# files (SDC_FILES, in order) in mode func at CLOCK_PERIOD_PS. Writes OUT/6_final.odb, OUT/6_final.v,
# OUT/6_final.def and OUT/eco_changes.txt, which lists every instance that
# the round changed, with the count against the requirements' 5% of the
# level's instances.
#
# The round swaps the logic cells on the paths under ECO_SETUP_MARGIN at SS
# to their SLVT twins. A twin has the same footprint and pins, so no cell
# moves and no wire changes, and the base's parasitics stay valid. At the
# top, PARTITION_VIEWS names the folder of the partitions' views.

set level $::env(LEVEL)
set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out $::env(OUT)
set margin $::env(ECO_SETUP_MARGIN)

# Read SS and FF as two corners
define_corners ss ff
foreach {corner grade} {ss SS ff FF} {
  foreach threshold {RVT LVT SLVT} {
    foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SIMPLE_%s_211120.lib.gz SEQ_%s_220123.lib} {
      read_liberty -corner $corner $lib_folder/asap7sc7p5t_[format $group ${threshold}_${grade}_nldm]
    }
  }
  foreach sram {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x34} {
    read_liberty -corner $corner $lib_folder/$sram.lib
  }
  if {$level eq "stoat_amo"} {
    foreach partition {amo_bank amo_fop} {
      read_liberty -corner $corner $::env(BUILD)/$partition/$::env(PARTITION_VIEWS)/${partition}_$grade.lib
    }
  }
}

# Read the base layout, its parasitics and the revision's constraints
read_db $::env(BASE)/6_final.odb
read_spef -corner ss $::env(BASE)/6_final.spef
read_spef -corner ff $::env(BASE)/6_final.spef
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $::env(STOAT_ROOT)/$sdc
}
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]
set block [ord::get_db_block]

# Report the worst slack at each corner
proc report_slack {when} {
  foreach corner {ss ff} {
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0] slack]
    puts [format "eco: %s, %s: setup %.1f ps, hold %.1f ps" $when $corner $setup $hold]
  }
  with_output_to_variable text {report_tns -max -digits 1}
  puts "eco: $when, $text"
}
puts "eco: $level at $period ps, SLVT twins on paths under $margin ps"
report_slack start

# Find the SLVT twin of a logic cell, or nothing
# ASAP7 names each cell FUNCTION_ASAP7_75t_R, _L or _SL. Registers and clock
# gates keep their cells, so that no hold path and no clock arrival changes.
proc slvt_twin {master} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L)$} $master -> stem]} {
    return {}
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
    return {}
  }
  if {[[ord::get_db] findMaster ${stem}SL] eq "NULL"} {
    return {}
  }
  return ${stem}SL
}

# Swap the cells of the late paths until none is under the margin
set swapped [dict create]
for {set pass 1} {$pass <= 20} {incr pass} {
  set paths [find_timing_paths -path_delay max -scenes ss -slack_max $margin \
    -group_path_count 10000 -endpoint_path_count 1]
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq {}} {
        continue
      }
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      set twin [slvt_twin $master]
      if {$twin eq {} || [dict exists $swapped $name]} {
        continue
      }
      replace_cell $name $twin
      dict set swapped $name [list $master $twin]
      incr count
    }
  }
  puts "eco: pass $pass, [llength $paths] paths under $margin ps, $count cells swapped"
  if {$count == 0} {
    break
  }
}
report_slack end

# Count the changes against the level's instances
# Fill, decoupling and tap cells carry no function and are not counted.
set counted 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
    incr counted
  }
}
set share [expr {100.0 * [dict size $swapped] / $counted}]
set report [open $out/eco_changes.txt w]
puts $report [format "eco_changes: %s at %.1f ps: %d of %d instances changed (%.2f%%, limit 5%%), all by a swap to SLVT; none added, removed or moved" \
  $level $period [dict size $swapped] $counted $share]
dict for {name change} $swapped {
  puts $report "swapped $name [lindex $change 0] [lindex $change 1]"
}
close $report
puts [format "eco: %d of %d instances swapped (%.2f%%)" [dict size $swapped] $counted $share]

# Write the round's layout
# Fill, decoupling and tap cells have no signal pin and stay out of the
# netlist, as in the flow's own.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_db $out/6_final.odb
write_verilog $out/6_final.v -remove_cells $physical_only
write_def $out/6_final.def
if {$share > 5.0} {
  error "eco: $level changed [format %.2f $share]% of its instances, over the 5% that the requirements allow"
}
