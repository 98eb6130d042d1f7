# Placed DEF
#
# Reads RESULTS/3_place.odb and writes PLACED_DEF, which the early sign-off
# and the pictures read.

read_db $::env(RESULTS)/3_place.odb
write_def $::env(PLACED_DEF)
puts "write_def: $::env(LEVEL) to $::env(PLACED_DEF)"
