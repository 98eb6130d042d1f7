# Layout picture
#
# Reads the kit's LEFs, the SRAMs' and the partitions' LEFs and PLACED_DEF,
# and writes PICTURE.

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach threshold {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
foreach sram {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x34} {
  read_lef $platform/$sram.lef
}

# Read the partitions' routed views at the top
if {$::env(LEVEL) eq "stoat_amo"} {
  foreach partition {amo_bank amo_fop} {
    read_lef $::env(BUILD)/$partition/final/$partition.lef
  }
}

read_def $::env(PLACED_DEF)

# Scale the longer side to about 1600 pixels, so committed pictures stay small
set die [[ord::get_db_block] getDieArea]
set die_side_um [expr {max([$die dx], [$die dy]) / double([[ord::get_db_block] getDefUnits])}]
save_image -resolution [expr {$die_side_um / 1600.0}] $::env(PICTURE)
puts "picture: $::env(PICTURE)"
