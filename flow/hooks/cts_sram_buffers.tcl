# SRAM clock buffers ahead of the tree
#
# Reads the placed database (PRE_CTS_TCL). Puts a clock buffer of its own
# beside the clock pins of every SRAM (masters fake*; hardened partitions
# stay as they are), marks it dont_touch and legalizes it. Writes nothing;
# the flow saves the database.
# The tree builder puts bare SRAM clock pins on a macro tree of their own.
# Behind a buffer they are a branch of the register tree, which the builder
# balances against the flops. Pins moved to a leaf net after the tree came
# 40 to 55 ps late, with an 81 ps slew, from their 25 fF each.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set buffered 0

# Buffer each SRAM's clock pins
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  set load_pins {}
  set x_sum 0
  set y_sum 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {rclk wclk clk} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  if {[llength $load_pins] == 0} {
    continue
  }
  set location [list [expr {double($x_sum) / [llength $load_pins] / $units}] \
    [expr {double($y_sum) / [llength $load_pins] / $units}]]
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $load_pins \
    -location $location -buffer_name sram_clkbuf -net_name sram_clk]
  set_dont_touch $buffer
  incr buffered
  puts "cts_sram_buffers: [$inst getName] clocked by [get_full_name $buffer]"
}

# Legalize the new buffers
if {$buffered > 0} {
  detailed_placement
}
puts "cts_sram_buffers: $buffered SRAMs buffered"
