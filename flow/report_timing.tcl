# Placed timing report
#
# Reads RESULTS/3_place.odb, the slow corner's Liberty (the routed partitions'
# SS views at the top) and the level's SDC in mode func at CLOCK_PERIOD_PS,
# with estimated wires and ideal clocks. Writes the worst setup slack, the
# total negative slack and the worst paths to the log; for the bank also the
# release-and-grant loop.

set level $::env(LEVEL)
set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the slow corner
foreach threshold {RVT LVT SLVT} {
  foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SIMPLE_%s_211120.lib.gz SEQ_%s_220123.lib} {
    read_liberty $lib_folder/asap7sc7p5t_[format $group ${threshold}_SS_nldm]
  }
}
foreach sram {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x34} {
  read_liberty $lib_folder/$sram.lib
}
if {$level eq "stoat_amo"} {
  foreach partition {amo_bank amo_fop} {
    read_liberty $::env(BUILD)/$partition/final/${partition}_SS.lib
  }
}

# Time the placement
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(STOAT_ROOT)/constraints/$level.sdc
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source $::env(STOAT_ROOT)/flow/hooks/parasitics.tcl
estimate_parasitics -placement

puts "report: $level at [get_property [get_clocks clk] period] ps"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 \
  -fields {fanout cap slew} -format end
report_checks -path_delay max -digits 1 -fields {fanout}

# Report the bank's release-and-grant loop
proc loop_check {label from to} {
  set path [find_timing_paths -path_delay max -from $from -to $to]
  if {[llength $path] == 0} {
    puts "loop: $label no path"
    return
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "loop: %-34s slack %7.1f ps  %s -> %s" $label [get_property $path slack] $start $end]
}
if {$level eq "amo_bank"} {
  set valid [get_cells {u_lock.valid* u_lock.explicit*}]
  set match [get_cells g_head*match*]
  set release [get_cells u_lock.release_*]
  set grant [get_cells {u_sched.last_grant* u_sched.above_last* u_sched.run_count*}]
  set dispatch [get_cells u_dispatch.bout_flit*]
  loop_check "valid bits to way allocation" $valid $valid
  loop_check "registered hit to way allocation" $match $valid
  loop_check "release to way allocation" $release $valid
  loop_check "valid bits to grant" $valid $grant
  loop_check "registered hit to grant" $match $grant
  loop_check "release to grant" $release $grant
  loop_check "valid bits to hit update" $valid $match
  loop_check "registered hit to dispatch" $match $dispatch
  report_checks -path_delay max -from $valid -to $valid -digits 1
}
