# Setup slack of the bank's REL compare, on the routed bank
#
# Reads RESULTS/6_final.odb and RESULTS/6_final.spef, the SS Liberty of the
# cells and SRAMs, and constraints/amo_bank.sdc (plus EXTRA_SDC if given) at
# CLOCK_PERIOD_PS in mode func. Prints, at SS, the worst setup path that
# starts at the pending-clear registers of u_lookup (clear_valid,
# clear_domain, clear_set, clear_way: the bypass of a clear decided but not
# yet written), the worst path that ends at the compare's result registers
# (those registers and the REL's place in the release ring), and the worst
# from the one to the other (the bypass into the next REL's decision),
# each with its slack and end points, and the last path in full. Writes
# nothing else.

set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach threshold {RVT LVT SLVT} {
  foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SIMPLE_%s_211120.lib.gz SEQ_%s_220123.lib} {
    read_liberty $lib_folder/asap7sc7p5t_[format $group ${threshold}_SS_nldm]
  }
}
foreach sram {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x34} {
  read_liberty $lib_folder/$sram.lib
}
read_db $::env(RESULTS)/6_final.odb
read_spef $::env(RESULTS)/6_final.spef
read_sdc $::env(STOAT_ROOT)/constraints/amo_bank.sdc
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(STOAT_ROOT)/$::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]

set clear_registers [get_cells -quiet {u_lookup.clear_valid* u_lookup.clear_domain* u_lookup.clear_set* u_lookup.clear_way*}]
if {[llength $clear_registers] == 0} {
  puts "release_compare: no pending-clear registers found"
  exit 1
}
# The compare's result is kept in the clear registers and in the REL's
# place of the release ring (hit and way)
set result_registers [concat $clear_registers [get_cells -quiet {u_release.place_hit* u_release.place_way*}]]

# from: the clear itself and the bypass; to: the compare; from and to: the
# bypass into the next REL's decision alone
foreach {label ends} [list "from the pending-clear registers" [list -from $clear_registers] "to the compare results" [list -to $result_registers] \
                          "from the one to the other" [list -from $clear_registers -to $result_registers]] {
  set path [lindex [find_timing_paths -path_delay max {*}$ends -sort_by_slack] 0]
  if {$path eq ""} {
    puts "release_compare: no path $label"
    exit 1
  }
  puts [format "release_compare: %.1f ps, worst setup at SS %s: %.1f ps, %s to %s" \
    $period $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -from $clear_registers -to $result_registers -format full -digits 1
