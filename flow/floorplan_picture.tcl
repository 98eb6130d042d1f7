# Floorplan picture of the routed top
#
# Reads the kit's LEFs, the SRAMs' LEFs, the routed partitions' LEFs
# (BUILD/amo_bank/final/amo_bank.lef, BUILD/amo_fop/final/amo_fop.lef) and
# the routed top FINAL_DEF (BUILD/stoat_amo/final/final.def), and writes
# PICTURE, 1600 pixels wide, and LABELS, 800 pixels wide with the partitions'
# names (build/picture/ in make floorplan-picture); scripts/picture_halve.py
# halves PICTURE and lays the names over it in runs/stoat_amo_floorplan.png.
#
# Shown: the partitions' outlines with their names, the top's own cells, the
# channels and the top's signal pins. Hidden: the layers above M5 (the
# top's M6 to M9 wires and supply straps), the supply nets, the signal wires
# on M1 to M5, which cover the cells, and the filler cells. The viewer draws
# a cell only when its 0.27 um row is at least a pixel high, so the picture
# is drawn at 0.23 um a pixel and halved afterwards.

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach threshold {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
foreach sram {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x34} {
  read_lef $platform/$sram.lef
}
foreach partition {amo_bank amo_fop} {
  read_lef $::env(BUILD)/$partition/final/$partition.lef
}
read_def $::env(FINAL_DEF)

set options {}
foreach layer {V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad} {
  lappend options -display_option [list "Layers/$layer" false]
}
foreach control {"Nets/Power" "Nets/Ground" "Shape Types/Routing/*" "Instances/Physical/Fill cell"} {
  lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options -display_option [list "Misc/Instances/Names" false] $::env(PICTURE)
puts "picture: $::env(PICTURE)"

# The partitions' names at the committed size, which picture_halve.py lays
# over the halved picture (a label added by add_label is not drawn without
# the GUI)
save_image -width 800 {*}$options $::env(LABELS)
puts "labels: $::env(LABELS)"
