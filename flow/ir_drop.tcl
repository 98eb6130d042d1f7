# Static IR drop of one level
#
# Reads RESULTS/6_final.odb and 6_final.spef, the IR_CORNER Liberty (TT or
# SS; at the top also each partition's view), the level's SDC in mode func
# and, at the top, IR_HOME/PARTITION/power.txt of each partition and the
# feed points IR_SOURCES (power_sources.csv). Writes IR_OUT/power.txt (the
# power report, the cells' and the grid's totals), IR_OUT/NET.voltage.csv
# (each instance pin), IR_OUT/summary.txt (the worst drop per net) and, at
# the top, IR_OUT/NET.vsrc (the feed points at the corner's voltage).

set level $::env(LEVEL)
set corner $::env(IR_CORNER)
set out $::env(IR_OUT)
set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set supply_volts [dict get {TT 0.70 SS 0.63} $corner]
set sram_watts [expr {$::env(SRAM_POWER_MW) * 1e-3}]
file mkdir $out

# Read the corner's cells, SRAMs and partition views
foreach threshold {RVT LVT SLVT} {
  foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SIMPLE_%s_211120.lib.gz SEQ_%s_220123.lib} {
    read_liberty $lib_folder/asap7sc7p5t_[format $group ${threshold}_${corner}_nldm]
  }
}
foreach sram {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x34} {
  read_liberty $lib_folder/$sram.lib
}
set partitions {}
if {$level eq "stoat_amo"} {
  set partitions {amo_bank amo_fop}
  foreach partition $partitions {
    read_liberty $::env(BUILD)/$partition/final/${partition}_$corner.lib
  }
}

# Read the routed level in mode func
read_db $::env(RESULTS)/6_final.odb
read_spef $::env(RESULTS)/6_final.spef
set ::env(STOAT_MODE) func
set ::clock_tree_built 1
read_sdc $::env(STOAT_ROOT)/constraints/$level.sdc
set_propagated_clock [all_clocks]

# Set wire resistances
# The platform gives M8 and M9 none; the extraction rules' figures stand in
# for the parasitics. The grid takes the kit's sheet and cut resistances,
# as the sign-off's drop analysis does (ohm a square, ohm a cut), with M8
# and M9 at 0.401 ohm a square.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03
set kit_ohms {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
}
foreach {layer ohms} $kit_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Set cell activity
# No workload activity is read: every input toggles at IR_ACTIVITY per
# clock cycle and the cells' activity follows from it.
set_power_activity -input -activity $::env(IR_ACTIVITY)

# Read a partition's total power from its own analysis
proc partition_watts {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp -line {^grid_mw (\S+)$} $text -> milliwatts]} {
    error "ir_drop: no grid_mw line in $path"
  }
  return [expr {$milliwatts * 1e-3}]
}

# Set each SRAM and partition instance's power
set block [ord::get_db_block]
set sram_count 0
set partition_lines {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {$master in $partitions} {
    set watts [partition_watts $::env(IR_HOME)/$master/power.txt]
    lappend partition_lines [format "partition %s %s %.3f mW" [$inst getName] $master [expr {$watts * 1e3}]]
  } else {
    set watts $sram_watts
    incr sram_count
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}

# Report the cells' power
with_output_to_variable power_report {report_power -digits 3}
set power_file [open $out/power.txt w]
puts $power_file "# $level power at $corner, input activity $::env(IR_ACTIVITY)"
puts $power_file $power_report
foreach line $partition_lines {
  puts $power_file $line
}
puts $power_file "sram_count $sram_count at $::env(SRAM_POWER_MW) mW"

# Count the cells' power without the SRAMs' Liberty figure
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> report_watts
regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> macro_watts
puts $power_file [format "cells_mw %.3f" [expr {($report_watts - $macro_watts) * 1e3}]]

# Write the feed points of each rail at the corner's voltage
# A source file sets the net's voltage itself, so it is written here for
# the corner rather than taken from the floorplan folder.
proc write_sources {csv_path net volts vsrc_path} {
  set handle [open $csv_path]
  set count 0
  set vsrc [open $vsrc_path w]
  foreach line [lrange [split [read $handle] "\n"] 1 end] {
    lassign [split $line ,] name layer x y
    if {$name eq $net} {
      puts $vsrc "$x, $y, 1.6, $volts"
      incr count
    }
  }
  close $handle
  close $vsrc
  if {$count == 0} {
    error "ir_drop: no feed points of $net in $csv_path"
  }
}

# Analyze each rail
# A partition is fed over its M6 pins, since the net has block pins; the
# top is fed at the chip grid's points alone, which replace its M8 pins.
# Each point covers 1.6 um square, the crossing of two 1.6 um straps.
set summary [open $out/summary.txt w]
puts $summary "level $level"
puts $summary "corner $corner"
puts $summary "supply_v $supply_volts"
foreach {net volts} [list VDD $supply_volts VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  set options [list -net $net -voltage_file $out/$net.voltage.csv]
  if {$level eq "stoat_amo"} {
    write_sources $::env(IR_SOURCES) $net $volts $out/$net.vsrc
    lappend options -vsrc $out/$net.vsrc
  }
  with_output_to_variable report {analyze_power_grid {*}$options}
  puts $report
  if {![regexp {Total power\s*:\s*(\S+) W} $report -> grid_watts]
      || ![regexp {Worstcase IR drop:\s*(\S+) V} $report -> worst_volts]} {
    error "ir_drop: no figures in the report of $net"
  }
  puts $summary [format "worst_mv %s %.3f" $net [expr {$worst_volts * 1e3}]]
}
puts $power_file [format "grid_mw %.3f" [expr {$grid_watts * 1e3}]]
close $power_file
close $summary
puts "ir_drop: $level at $corner, [format %.3f [expr {$grid_watts * 1e3}]] mW, written to $out"
