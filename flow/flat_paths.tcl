# Path reports of the flat hierarchy, for scripts/path_triage.py
#
# Reads the design as flow/flat_timing.tcl does, with the same variables
# (CORNER, STOAT_MODE, CLOCK_PERIOD_PS, TIMED_LEVEL = stoat_amo,
# RESULTS_VARIANT, EXTRA_SDC, BUILD, ROUTE_WORK, STOAT_ROOT, FLOW_HOME).
# Writes PATH_REPORT: a header naming the run, the partition instances and
# the SRAM masters, then sections of report_checks output, each framed by
# "flat_paths: section" and "flat_paths: end" lines. PATH_CHECK picks them:
#   setup  the worst path to each of the PATH_COUNT worst endpoints; the
#          worst paths inside each level (top: from its registers and inputs
#          to its registers and outputs; a partition instance: from its
#          registers to its registers); and the worst endpoints again with
#          the SRAMs' setup checks derated by 10% as well
#   hold   the worst hold path of each path group

set ::flat_read_only 1
source $::env(STOAT_ROOT)/flow/flat_timing.tcl

set check $::env(PATH_CHECK)
if {$check ni {setup hold}} {
  error "flat_paths: PATH_CHECK is $check, not setup or hold"
}
set count 200
if {[info exists ::env(PATH_COUNT)]} {
  set count $::env(PATH_COUNT)
}
set report [open $::env(PATH_REPORT) w]

# Write the run, the partition instances and the SRAM masters
puts $report "# Path reports of the flat hierarchy, from flow/flat_paths.tcl"
puts $report [format "flat_paths: design %s corner %s mode %s period_ps %s check %s" \
  $top_level $corner $::env(STOAT_MODE) [get_property [get_clocks clk] period] $check]
dict for {instance level} $partitions {
  puts $report "flat_paths: instance $instance $level"
}
set sram_cells [get_lib_cells */fake*]
set sram_masters {}
foreach cell $sram_cells {
  lappend sram_masters [get_name $cell]
}
foreach master [lsort -unique $sram_masters] {
  puts $report "flat_paths: sram $master"
}

# Write one section of report_checks output
proc write_section {name arguments} {
  with_output_to_variable text {report_checks {*}$arguments -format full -fields {input_pins} -digits 1}
  puts $::report "flat_paths: section $name"
  puts $::report [string trimright $text]
  puts $::report "flat_paths: end $name"
}

if {$check eq "setup"} {
  write_section worst_setup [list -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]

  # The worst paths inside each level
  # A top path may still pass through a partition; the triage skips those,
  # so the top asks for more paths than a partition instance.
  set levels [concat [list $top_level] [dict keys $partitions]]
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
  foreach level $levels {
    set from [dict get $clock_pins $level]
    set to [dict get $data_pins $level]
    set paths 5
    if {$level eq $top_level} {
      set from [concat $from [all_inputs]]
      set to [concat $to [all_outputs]]
      set paths 50
    }
    write_section "level_setup $level" [list -path_delay max -from $from -to $to \
      -group_path_count $paths -endpoint_path_count 1 -sort_by_slack]
  }

  # The worst endpoints with the SRAMs' setup checks derated as well
  # The 10% derate above covers the SRAMs' delays (-cell_delay) but not
  # their setup and hold times, which come from the typical view too.
  set_timing_derate -late 1.10 -cell_check $sram_cells
  write_section worst_setup_sram_checks_derated [list -path_delay max -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
} else {
  write_section worst_hold [list -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
}
close $report
puts "flat_paths: wrote $::env(PATH_REPORT)"
