# Soft blockages over the top's channels
#
# Reads FLOORPLAN_DATA (floorplan_channels: kind, lane, x, y, width, height).
# Puts a soft placement blockage over each channel between the bank slabs and
# over the rows south and north of u_fop, so that global placement keeps logic
# out and leaves them to their wires; repair buffers may still go there.
# Without it the placer fills the channels and global routing overflows at
# their mouths.

uplevel #0 [list source $::env(FLOORPLAN_DATA)]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Block each channel
foreach channel $::floorplan_channels {
  lassign $channel kind lane x y width height
  set blockage [odb::dbBlockage_create $block [expr {round($x * $units)}] [expr {round($y * $units)}] \
    [expr {round(($x + $width) * $units)}] [expr {round(($y + $height) * $units)}]]
  $blockage setSoft
  puts "channels: soft blockage over the $kind channel at y $y, $height um high"
}
