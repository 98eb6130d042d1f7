# Placed partition views
#
# Reads RESULTS/3_place.odb and one corner's Liberty (VIEW_CORNER: SS, TT or FF),
# times the placement with estimated wires from the level's SDC without
# set_driving_cell, and writes VIEWS/LEVEL_CORNER.lib and, once, VIEWS/LEVEL.lef.
# One corner a session, so each view keeps its own clock-to-output.

set level $::env(LEVEL)
set corner $::env(VIEW_CORNER)
set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the corner's cells and SRAMs
foreach threshold {RVT LVT SLVT} {
  foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SIMPLE_%s_211120.lib.gz SEQ_%s_220123.lib} {
    set grade ${threshold}_${corner}_nldm
    read_liberty $lib_folder/asap7sc7p5t_[format $group $grade]
  }
}
foreach sram {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x34} {
  read_liberty $lib_folder/$sram.lib
}

# Time the placed partition
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(STOAT_ROOT)/constraints/$level.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# Write the views
write_timing_model $::env(VIEWS)/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$level.lef
}
puts "views: $level $corner"
