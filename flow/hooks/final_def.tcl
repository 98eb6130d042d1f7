# Final DEF
#
# Reads RESULTS/6_final.odb and writes FINAL_DEF, which the sign-off reads.

read_db $::env(RESULTS)/6_final.odb
write_def $::env(FINAL_DEF)
puts "final_def: $::env(LEVEL) to $::env(FINAL_DEF)"
