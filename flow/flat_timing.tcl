# Flat timing across the hierarchy
#
# Reads, for one corner (CORNER = SS, TT or FF) in one mode (STOAT_MODE, at
# CLOCK_PERIOD_PS): that corner's cell Liberty and the SRAM Liberty, the
# 6_final.v of TIMED_LEVEL and of each partition it instantiates (under
# BUILD/LEVEL/ROUTE_WORK/results/asap7/LEVEL/base), the level's 6_final.spef
# and each partition instance's 6_final.spef by read_spef -path, and
# constraints/TIMED_LEVEL.sdc, then EXTRA_SDC if given. TIMED_LEVEL is
# stoat_amo for the flat top, or a partition to time it alone the same way.
# RESULTS_VARIANT names the flow variant of every layout read (base, or r978
# for the 978 MHz revision).
# Prints to the log the worst setup and hold with their endpoints, the worst
# paths inside each level and across each partition's boundary, and writes
# to CLOCK_DUMP the clock arrival (early, late) at every register clock pin,
# both clock pins of every SRAM and each partition's clk pin, with its level,
# and the launch and capture clock pins of each timed register path.
# flow/flat_paths.tcl sources it with ::flat_read_only set, to stop once the
# design and its constraints are read.

set corner $::env(CORNER)
set top_level stoat_amo
if {[info exists ::env(TIMED_LEVEL)]} {
  set top_level $::env(TIMED_LEVEL)
}
set route_work orfs
if {[info exists ::env(ROUTE_WORK)]} {
  set route_work $::env(ROUTE_WORK)
}
set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {$corner ni {SS TT FF}} {
  error "flat_timing: CORNER is $corner, not SS, TT or FF"
}

set variant base
if {[info exists ::env(RESULTS_VARIANT)]} {
  set variant $::env(RESULTS_VARIANT)
}
proc results_of {level} {
  return $::env(BUILD)/$level/$::route_work/results/asap7/$level/$::variant
}

# Note each layout file read, with its time stamp
set inputs {}
proc note_input {path} {
  dict set ::inputs [file normalize $path] [clock format [file mtime $path] -format %Y-%m-%dT%H:%M:%SZ -gmt 1]
}

# Read the cells of one corner and the SRAMs
foreach threshold {RVT LVT SLVT} {
  foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SIMPLE_%s_211120.lib.gz SEQ_%s_220123.lib} {
    read_liberty $lib_folder/asap7sc7p5t_[format $group ${threshold}_${corner}_nldm]
  }
}
foreach sram {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x34} {
  read_liberty $lib_folder/$sram.lib
}

# Read the level's netlist and the partitions' netlists, then link
set partition_levels {}
if {$top_level eq "stoat_amo"} {
  set partition_levels {amo_bank amo_fop}
}
foreach level [concat [list $top_level] $partition_levels] {
  read_verilog [results_of $level]/6_final.v
  note_input [results_of $level]/6_final.v
}
if {![link_design -no_black_boxes $top_level]} {
  error "flat_timing: $top_level does not link from the netlists and Liberty read"
}

# Find the partition instances
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} {
    dict set partitions [get_full_name $cell] [get_property $cell ref_name]
  }
}
if {[llength $partition_levels] && [dict size $partitions] == 0} {
  error "flat_timing: $top_level has no partition instance"
}

# Warn where a partition's layout is newer than the top's
foreach level $partition_levels {
  if {[file mtime [results_of $level]/6_final.v] > [file mtime [results_of $top_level]/6_final.v]} {
    puts "timing: warning, $level is newer than the $top_level layout, which was built on an older view of it"
  }
}

# Read the level's parasitics, then each partition instance's
read_spef [results_of $top_level]/6_final.spef
note_input [results_of $top_level]/6_final.spef
dict for {instance level} $partitions {
  read_spef -path $instance [results_of $level]/6_final.spef
  note_input [results_of $level]/6_final.spef
}
report_parasitic_annotation

# Read the constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(STOAT_ROOT)/constraints/$top_level.sdc
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(STOAT_ROOT)/$::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# Derate the SRAMs inside the partitions by 10%
# The top's SDC names no SRAM, since the top alone sees none. Each partition's
# SDC derates its SRAMs, which have only a typical view, by 10%; flat, the
# same derate keeps their paths comparable with the partitions' own figures.
if {[dict size $partitions]} {
  set sram_cells [get_lib_cells */fake*]
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}
puts "timing: $top_level flat corner $corner mode $::env(STOAT_MODE) at [get_property [get_clocks clk] period] ps"

# Name the level of a pin or cell
proc level_of {name} {
  foreach instance [dict keys $::partitions] {
    if {[string first "$instance/" $name] == 0} {
      return $instance
    }
  }
  return $::top_level
}

# Stop once the design is read when flow/flat_paths.tcl sources this file
# for its path reports, which then time the same session.
if {[info exists ::flat_read_only] && $::flat_read_only} {
  return
}

# Describe the worst path of a search, or nothing
proc worst_path {label arguments} {
  set worst {}
  foreach path [find_timing_paths {*}$arguments] {
    if {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq {}} {
    puts "$label: no path"
    return {}
  }
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  puts [format "%s: %.1f ps from %s (%s) to %s (%s)" $label [get_property $worst slack] \
    $start [level_of $start] $end [level_of $end]]
  return $worst
}

# Report the worst setup and hold over every path group
set levels [concat [list $top_level] [dict keys $partitions]]
foreach {side check} {max setup min hold} {
  worst_path "slack: $check" [list -path_delay $side]
}
report_tns -max -digits 1
report_tns -min -digits 1

# List the ten worst setup endpoints
set rank 0
foreach path [lrange [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9] {
  incr rank
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "worst: %d %.1f ps from %s (%s) to %s (%s)" $rank [get_property $path slack] \
    $start [level_of $start] $end [level_of $end]]
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

# Sort the register pins by level
set clock_pins {}
set data_pins {}
foreach level $levels {
  dict set clock_pins $level {}
  dict set data_pins $level {}
}
foreach pin [all_registers -clock_pins] {
  dict lappend clock_pins [level_of [get_full_name $pin]] $pin
}
foreach pin [all_registers -data_pins] {
  dict lappend data_pins [level_of [get_full_name $pin]] $pin
}

# Report the worst register paths inside each level
foreach level $levels {
  foreach {side check} {max setup min hold} {
    worst_path "inside: $level $check" [list -path_delay $side \
      -from [dict get $clock_pins $level] -to [dict get $data_pins $level]]
  }
}

# Report the worst paths into and out of each partition
set crossing_worst {}
dict for {instance level} $partitions {
  foreach {direction way} {input into output out_of} {
    set boundary [get_pins $instance/* -filter "direction == $direction"]
    foreach {side check} {max setup min hold} {
      set path [worst_path "crossing: $check $way $instance" [list -path_delay $side -through $boundary]]
      if {$path ne {} && (![dict exists $crossing_worst $check] ||
          [get_property $path slack] < [get_property [dict get $crossing_worst $check] slack])} {
        dict set crossing_worst $check $path
      }
    }
  }
}

# Print the worst crossing paths in full, with their clock trees
foreach {side check} {max setup min hold} {
  if {[dict exists $crossing_worst $check]} {
    set path [dict get $crossing_worst $check]
    report_checks -path_delay $side -from [get_property $path startpoint] \
      -to [get_property $path endpoint] -format full_clock_expanded -fields {fanout} -digits 1
  }
}

# Read the early and late arrival of the rising clk at a pin
proc pin_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set at [string first "(clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late]
}

# Collect the clock pins: registers, and every clock input of SRAMs and gates
# all_registers gives one clock pin of an SRAM (rclk, not wclk) and none of a
# clock gate, so those are taken from their Liberty clock pins.
set latches {}
foreach pin [all_registers -level_sensitive -clock_pins] {
  dict set latches [get_full_name $pin] 1
}
set sinks {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^(fake|ICG)} $master]} {
    continue
  }
  set kind flop
  if {[dict exists $latches [get_full_name $pin]]} {
    set kind latch
  }
  lappend sinks [list $kind $pin]
}
foreach {kind pattern} {sram fake* gate ICG*} {
  foreach cell [get_cells -hierarchical * -filter "ref_name =~ $pattern"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend sinks [list $kind $pin]
      }
    }
  }
}

# Write the header and each sink's arrival
set dump [open $::env(CLOCK_DUMP) w]
puts $dump "# Clock arrivals of clk in ps, from flow/flat_timing.tcl"
puts $dump "design $top_level"
puts $dump "corner $corner"
puts $dump "mode $::env(STOAT_MODE)"
puts $dump "period_ps [get_property [get_clocks clk] period]"
foreach level [concat [list $top_level] $partition_levels] {
  puts $dump "netlist $level [file normalize [results_of $level]/6_final.v]"
}
dict for {instance level} $partitions {
  puts $dump "instance $instance $level"
}
dict for {path stamp} $inputs {
  puts $dump "input $path $stamp"
}
set counts {}
foreach entry $sinks {
  lassign $entry kind pin
  set name [get_full_name $pin]
  set arrival [pin_arrival $pin]
  if {$arrival eq {}} {
    puts $dump "other [level_of $name] $kind $name"
    dict incr counts "other $kind"
    continue
  }
  puts $dump [format "sink %s %s %.3f %.3f %s" [level_of $name] $kind {*}$arrival $name]
  dict incr counts "$kind"
}

# Write the arrival at each partition's clk pin
dict for {instance level} $partitions {
  set arrival [pin_arrival [get_pins $instance/clk]]
  if {$arrival eq {}} {
    error "flat_timing: no clk arrival at $instance/clk"
  }
  puts $dump [format "boundary %s %.3f %.3f %s/clk" $instance {*}$arrival $instance]
}

# Write the launch and capture clock pins of each timed register path
set register_of {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set register_of [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
}
foreach {side check} {max setup min hold} {
  set pairs 0
  foreach path [find_timing_paths -path_delay $side -path_group clk -group_path_count 200000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    set launch_cell [get_full_name [get_cells -of_objects $start]]
    if {![dict exists $register_of $launch_cell]} {
      continue
    }
    set capture [get_full_name [get_property $path endpoint_clock_pin]]
    puts $dump [format "pair %s %.3f %s %s" $check [get_property $path slack] [dict get $register_of $launch_cell] $capture]
    incr pairs
  }
  puts "clock: $check pairs $pairs"
}
close $dump
puts "clock: wrote $::env(CLOCK_DUMP): $counts"
