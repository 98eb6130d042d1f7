# Routed timing and layout figures
#
# Reads RESULTS/6_final.odb, RESULTS/6_final.spef, the SS and FF Liberty as
# two corners (the SPEF read for each with read_spef -corner; at the top
# also each corner's views of the partitions in BUILD/PARTITION/VIEWS, where
# PARTITION_VIEWS gives VIEWS, final by default) and the level's SDC at
# CLOCK_PERIOD_PS in STOAT_MODE, followed by EXTRA_SDC if given. Prints to the log the worst setup and
# hold slack at each corner with their paths, the clock insertion delay and
# spread to the flops, to the SRAM clock pins and to the partitions' clock
# pins, the slowest clock edge, the SLVT share, the cell count and
# utilization, and the scan enable's buffer tree.

set level $::env(LEVEL)
set partition_views final
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views $::env(PARTITION_VIEWS)
}
set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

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
      read_liberty -corner $corner $::env(BUILD)/$partition/$partition_views/${partition}_$grade.lib
    }
  }
}

# Read the layout, its parasitics for each corner, then the constraints
read_db $::env(RESULTS)/6_final.odb
read_spef -corner ss $::env(RESULTS)/6_final.spef
read_spef -corner ff $::env(RESULTS)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(STOAT_ROOT)/constraints/$level.sdc
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(STOAT_ROOT)/$::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]
puts "timing: $level mode $::env(STOAT_MODE) at [get_property [get_clocks clk] period] ps"

# Report the worst setup and hold slack at each corner
# The top has a path group for each clock, so the worst path comes first.
foreach corner {ss ff} {
  foreach {side label} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
    puts [format "slack: %s %s %.1f ps" $label $corner [get_property $path slack]]
  }
}
set path [lindex [find_timing_paths -path_delay max -scenes ss -to [all_registers -data_pins] -sort_by_slack] 0]
puts [format "slack: setup ss to registers %.1f ps, %s" [get_property $path slack] \
  [get_full_name [get_property $path endpoint]]]
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes ss -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -scenes ff -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -scenes ss -fields {fanout} -digits 1
report_checks -path_delay min -scenes ff -fields {fanout} -digits 1

# Read the early and late arrival of the rising clock at a pin
proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  # Match clk alone, not the tail of ref_clk
  if {![regexp {(?:^|[^_[:alnum:]])\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

# Report insertion and spread over flops and SRAM clock pins
foreach corner {ss ff} {
  set flop_times {}
  set sram_times {}
  set partition_times {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set arrival [pin_arrival $pin $corner]
    if {$arrival eq {}} {
      continue
    }
    if {[string match fake* $master]} {
      lappend sram_times [list [get_full_name $pin] {*}$arrival]
    } elseif {$master in {amo_bank amo_fop}} {
      lappend partition_times [list [get_full_name $pin] {*}$arrival]
    } elseif {![string match ICG* $master]} {
      lappend flop_times [list [get_full_name $pin] {*}$arrival]
    }
  }
  set means [lmap entry $flop_times {expr {([lindex $entry 1] + [lindex $entry 2]) / 2}}]
  set lates [lmap entry $flop_times {lindex $entry 2}]
  set mean [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
  puts [format "clock: %s flops %d insertion mean %.1f min %.1f max %.1f late max %.1f spread %.1f ps" \
    $corner [llength $means] $mean [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
    [tcl::mathfunc::max {*}$lates] [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
  foreach entry $sram_times {
    lassign $entry name early late
    puts [format "clock: %s sram %s early %.1f late %.1f, %+.1f ps from the flops' mean" \
      $corner $name $early $late [expr {($early + $late) / 2 - $mean}]]
  }
  # A partition's own tree adds its latency behind its pin
  foreach entry $partition_times {
    lassign $entry name early late
    puts [format "clock: %s partition pin %s early %.1f late %.1f" $corner $name $early $late]
  }
  # The tool's skew counts the clock gates' own checks too
  report_clock_skew -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
}

# Report the slowest clock edge at a register or SRAM, over both corners
set worst_slew 0.0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "clock: slew at most %.1f ps, at %s" $worst_slew $worst_pin]

# Count cells, area and the SLVT share
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0.0
set fixed_area 0.0
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    set fixed_area [expr {$fixed_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
puts [format "cells: %d logic cells, %.1f um2, SLVT %d (%.1f%%)" $cells $cell_area $slvt [expr {100.0 * $slvt / $cells}]]
puts [format "cells: utilization %.1f%% (cells, taps and SRAMs over the core of %.1f um2)" \
  [expr {100.0 * ($cell_area + $fixed_area) / $core_area}] $core_area]

# Walk the scan enable's buffer tree
proc tree_walk {net depth} {
  upvar stats stats
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      dict incr stats buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          tree_walk [$output getNet] [expr {$depth + 1}]
        }
      }
    } else {
      dict incr stats sinks
    }
  }
  dict set stats fanout [expr {max([dict get $stats fanout], $loads)}]
  dict set stats depth [expr {max([dict get $stats depth], $depth)}]
}
set stats {buffers 0 sinks 0 fanout 0 depth 0}
tree_walk [[$block findBTerm scan_en] getNet] 0
puts "scan_en: [dict get $stats sinks] sinks, [dict get $stats buffers] buffers, largest fanout [dict get $stats fanout], depth [dict get $stats depth]"
