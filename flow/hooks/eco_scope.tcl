# Scope of a timing ECO at the 978 MHz period
#
# Reads RESULTS/6_final.odb, RESULTS/6_final.spef, the SS Liberty (at the top
# also BUILD/PARTITION/final views) and the level's SDC in mode func at
# CLOCK_PERIOD_PS. Prints the setup endpoints below zero slack, the cells on
# their worst paths (the instances an ECO would resize, swap or buffer), the
# nets that those paths cross between cells, and the ten worst endpoints.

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

# Read the layout and the constraints
read_db $::env(RESULTS)/6_final.odb
read_spef $::env(RESULTS)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(STOAT_ROOT)/constraints/$level.sdc
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]

# Gather the worst path to each failing endpoint
set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 \
  -endpoint_path_count 1 -sort_by_slack]
set cells [dict create]
set nets [dict create]
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -of_objects $pin]
    if {$cell ne {}} {
      dict set cells [get_full_name $cell] 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne {}} {
      dict set nets [get_full_name $net] 1
    }
  }
}

# Report the scope
puts [format "eco_scope: %s at %.1f ps: %d failing setup endpoints, %d cells and %d nets on their worst paths" \
  $level $period [llength $paths] [dict size $cells] [dict size $nets]]
if {[llength $paths] > 0} {
  set worst [lindex $paths 0]
  puts [format "eco_scope: worst slack %.1f ps at %s" [get_property $worst slack] \
    [get_full_name [get_property $worst endpoint]]]
}
set shown 0
foreach path $paths {
  if {$shown == 10} {
    break
  }
  puts [format "eco_scope: endpoint %8.1f ps %s from %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  incr shown
}
