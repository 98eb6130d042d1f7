# Routed partition views
#
# Reads RESULTS/6_final.odb, RESULTS/6_final.spef and one corner's Liberty
# (VIEW_CORNER: SS, TT or FF), times the layout from the level's SDC in mode
# func without set_driving_cell (STOAT_DRIVING_CELL empty), and writes
# VIEWS/LEVEL_CORNER.lib and, at SS, VIEWS/LEVEL.lef. One corner a session,
# so each view keeps its own clock-to-output; the clock port's driver stays
# out of every arc.

set level $::env(LEVEL)
set corner $::env(VIEW_CORNER)
set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the corner's cells and SRAMs
foreach threshold {RVT LVT SLVT} {
  foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SIMPLE_%s_211120.lib.gz SEQ_%s_220123.lib} {
    read_liberty $lib_folder/asap7sc7p5t_[format $group ${threshold}_${corner}_nldm]
  }
}
foreach sram {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x34} {
  read_liberty $lib_folder/$sram.lib
}

# Time the routed partition with its extracted wires
read_db $::env(RESULTS)/6_final.odb
read_spef $::env(RESULTS)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(STOAT_ROOT)/constraints/$level.sdc
set_propagated_clock [all_clocks]

# Write the views
write_timing_model $::env(VIEWS)/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$level.lef
}
puts "final_views: $level $corner"
