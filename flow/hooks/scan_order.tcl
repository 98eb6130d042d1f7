# Scan order along the clock tree
#
# Reads the database after the clock tree (sourced by post_cts.tcl ahead of
# any repair), SCAN_CHAINS (triples: clock port, first scan index, number of
# chains) and SCAN_LOCKUP_PS. Takes the chains that scan_stitch.tcl threaded
# by location and threads them again in the tree's depth-first order: the
# flops of one leaf net in a row, then the next leaf under the same parent,
# so that neighbours on a chain share a clock leaf or the nearest branch.
# Each clock's flops are shared among its chains by sectors about their
# ports, as many as before, so every chain keeps its ports and its length
# and reaches out from them; within a chain the flops keep the tree's order,
# and the chain is turned so that it starts and ends beside its ports.
# Where a step between two leaves meets a capture clock that arrives
# SCAN_LOCKUP_PS or more after the launch clock at the fast corner, a lockup
# latch (DLLx1, open while the launch clock is low) clocked from the
# launching flop's leaf takes the step. Buffers left with no load once the
# old SI nets are cut are removed.
# Writes REPORTS_DIR/scan_chains.rpt again (same format, same lengths) and
# REPORTS_DIR/scan_order.rpt (steps by kind, skew of each lockup step).

set block [ord::get_db_block]
set db [ord::get_db]
set lockup_ps $::env(SCAN_LOCKUP_PS)
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set order_lines {}

# Output pin of a clock tree node, or NULL for a sink
proc scan_order_tree_output {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
    return [$inst findITerm Y]
  }
  if {[string match ICG* $master]} {
    return [$inst findITerm GCLK]
  }
  return NULL
}

# Centre of an instance, in database units
proc scan_order_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order items {point payload} from the point `from`, nearest first each time
proc scan_order_nearest {items from} {
  set ordered {}
  lassign $from x y
  while {[llength $items] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      lassign [lindex $item 0] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend ordered $item
    lassign [lindex $item 0] x y
    set items [lreplace $items $best $best]
  }
  return $ordered
}

# Scan flops below a clock net, in depth-first order
# Each item of a net is a scan flop on it or a node whose subtree holds scan
# flops; subtrees are placed by their centroid, and entered nearest first
# from where the chain stands (::scan_order_at).
proc scan_order_subtree_centroid {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lassign [scan_order_point $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
      continue
    }
    set output [scan_order_tree_output $inst]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lassign [scan_order_subtree_centroid [$output getNet]] x y n
      if {$n > 0} {
        set sum_x [expr {$sum_x + $x * $n}]
        set sum_y [expr {$sum_y + $y * $n}]
        incr count $n
      }
    }
  }
  if {$count == 0} {
    return {0 0 0}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

proc scan_order_walk {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend items [list [scan_order_point $inst] [list flop $inst]]
      continue
    }
    set output [scan_order_tree_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lassign [scan_order_subtree_centroid [$output getNet]] x y n
    if {$n > 0} {
      lappend items [list [list $x $y] [list net [$output getNet]]]
    }
  }
  set ordered {}
  foreach item [scan_order_nearest $items $::scan_order_at] {
    lassign [lindex $item 1] kind object
    if {$kind eq "flop"} {
      lappend ordered $object
      set ::scan_order_at [lindex $item 0]
    } else {
      lappend ordered {*}[scan_order_walk $object]
    }
  }
  return $ordered
}

# Net that feeds the first SI of chain `index`: the scan_in port's net, or
# the net behind the port's buffers
proc scan_order_head_net {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[string match BUF* [[$inst getMaster] getName]] && ![$iterm isOutputSignal]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      error "scan_order: no SI found behind scan_in\[$index\]"
    }
    set net $next
  }
  error "scan_order: no SI found behind scan_in\[$index\]"
}

# Input pin that takes the last flop's QN towards scan_out `index`, found
# back from the port: the input of the buffer nearest the flop on the part
# of the path that serves the scan output alone. The walk stops at a net
# with other loads, since repair may have put the last flop's functional
# loads on the same buffers, and moving a shared buffer to the new last
# flop would move those loads with it.
proc scan_order_tail_pin {block index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set sink ""
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$driver eq ""} {
      error "scan_order: scan_out\[$index\] has no driver"
    }
    if {$sink ne "" && ($loads > 1 || [llength [$net getBTerms]] > 0)} {
      return $sink
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {$sink eq ""} {
        error "scan_order: scan_out\[$index\] is driven by a flop without a buffer"
      }
      return $sink
    }
    set sink [$inst findITerm A]
    if {$sink eq "NULL"} {
      error "scan_order: scan_out\[$index\] is driven through [$inst getName], not a buffer"
    }
    set net [$sink getNet]
  }
  error "scan_order: no flop found behind scan_out\[$index\]"
}

# Centre of a port's first pin, in database units
proc scan_order_port_point {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Share a clock's flops among its chains by sectors around their ports
# Each flop takes its angle about the middle of the clock's scan ports,
# measured from the line towards the core's centre, so that a port on any
# edge sees its flops between -90 and +90 degrees. The flops, sorted by
# angle, are cut into equal sectors, one a chain, so that every chain
# reaches out from its ports; within a sector they keep the tree's order.
proc scan_order_sectors {block flops first count} {
  set sum_x 0.0
  set sum_y 0.0
  for {set index $first} {$index < $first + $count} {incr index} {
    foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
      lassign [scan_order_port_point $block $port] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set port_x [expr {$sum_x / (2 * $count)}]
  set port_y [expr {$sum_y / (2 * $count)}]
  set core [$block getCoreArea]
  set inward [expr {atan2(([$core yMin] + [$core yMax]) / 2.0 - $port_y, ([$core xMin] + [$core xMax]) / 2.0 - $port_x)}]
  set keyed {}
  set rank 0
  foreach inst $flops {
    lassign [scan_order_point $inst] x y
    set angle [expr {atan2($y - $port_y, $x - $port_x) - $inward}]
    set angle [expr {atan2(sin($angle), cos($angle))}]
    lappend keyed [list $inst $angle $rank]
    incr rank
  }
  set keyed [lsort -real -index 1 $keyed]
  set total [llength $keyed]
  set ordered {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set low [expr {$chain * $total / $count}]
    set high [expr {($chain + 1) * $total / $count - 1}]
    foreach entry [lsort -integer -index 2 [lrange $keyed $low $high]] {
      lappend ordered [lindex $entry 0]
    }
  }
  return $ordered
}

# Rotate a chain so that it starts and ends beside its ports
# The chain is cut between the two neighbours nearest its scan_in and
# scan_out ports (the scan_out side first) and its two old ends are joined,
# so that every other step stays as the tree ordered it.
proc scan_order_rotate {block chain index} {
  lassign [scan_order_port_point $block "scan_in\[$index\]"] in_x in_y
  lassign [scan_order_port_point $block "scan_out\[$index\]"] out_x out_y
  set count [llength $chain]
  set best [expr {$count - 1}]
  set best_distance -1
  for {set cut 0} {$cut < $count} {incr cut} {
    lassign [scan_order_point [lindex $chain $cut]] last_x last_y
    lassign [scan_order_point [lindex $chain [expr {($cut + 1) % $count}]]] first_x first_y
    set distance [expr {abs($last_x - $out_x) + abs($last_y - $out_y) + abs($first_x - $in_x) + abs($first_y - $in_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $cut
      set best_distance $distance
    }
  }
  return [concat [lrange $chain [expr {$best + 1}] end] [lrange $chain 0 $best]]
}

# Fast-corner clock arrival at a flop's clock pin, in ps
proc scan_order_arrival {inst} {
  set pin [get_pins [$inst getName]/CLK]
  return [get_property $pin arrival_min_rise]
}

# Remove buffers that drive nothing, back along their inputs
proc scan_order_sweep {block nets} {
  set removed 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend nets $input
    }
  }
  return $removed
}

# Clock arrivals come from the tree just built, which post_cts.tcl has
# timed with propagated clocks and placement estimates
set steps_same_leaf 0
set steps_other_leaf 0
set step_skews {}
set lockups 0
set swept 0
set report_lines {}
foreach {clock first count} $::env(SCAN_CHAINS) {
  # Every chain's ends, before any SI is cut
  set heads {}
  set tails {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [expr {$first + $chain}]
    lappend heads [scan_order_head_net $block $index]
    lappend tails [scan_order_tail_pin $block $index]
  }

  # The clock's flops in the tree's order, from the first chain's port
  set clock_net [[$block findBTerm $clock] getNet]
  set pin_box [[lindex [[$block findBTerm "scan_in\[$first\]"] getBPins] 0] getBBox]
  set ::scan_order_at [list [$pin_box xMin] [$pin_box yMin]]
  set flops [scan_order_walk $clock_net]
  set total [llength $flops]
  if {$total == 0} {
    error "scan_order: no scan flops below clock $clock"
  }

  set sectors [scan_order_sectors $block $flops $first $count]

  # Cut every SI free, then sweep the buffers that fed only SI pins
  set freed {}
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend freed [$si getNet]
      $si disconnect
    }
  }
  foreach tail $tails {
    lappend freed [$tail getNet]
    $tail disconnect
  }
  set heads_by_name {}
  foreach head $heads {
    dict set heads_by_name [$head getName] 1
  }
  set sweep_nets {}
  foreach net [lsort -unique $freed] {
    if {![dict exists $heads_by_name [$net getName]]} {
      lappend sweep_nets $net
    }
  }
  incr swept [scan_order_sweep $block $sweep_nets]

  # Thread each chain: head, SI to QN along the order, tail
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [expr {$first + $chain}]
    set low [expr {$chain * $total / $count}]
    set high [expr {($chain + 1) * $total / $count - 1}]
    set ordered [scan_order_rotate $block [lrange $sectors $low $high] $index]
    set previous [lindex $heads $chain]
    set previous_inst ""
    foreach inst $ordered {
      if {$previous_inst ne ""} {
        set launch_leaf [[$previous_inst findITerm CLK] getNet]
        set capture_leaf [[$inst findITerm CLK] getNet]
        if {[$launch_leaf getId] == [$capture_leaf getId]} {
          incr steps_same_leaf
        } else {
          incr steps_other_leaf
          set skew [expr {[scan_order_arrival $inst] - [scan_order_arrival $previous_inst]}]
          lappend step_skews $skew
          if {$skew >= $lockup_ps} {
            # The latch holds the launching flop's QN until its clock falls
            set name "scan_lockup_[incr lockups]"
            set latch [odb::dbInst_create $block $lockup_master $name]
            set latch_net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect $launch_leaf
            [$latch findITerm Q] connect $latch_net
            lassign [$previous_inst getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            set previous $latch_net
            lappend report_lines [format "lockup %s chain %d skew %.1f ps from %s to %s" \
              $name $index $skew [$previous_inst getName] [$inst getName]]
          }
        }
      }
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
        $qn connect $previous
      }
      set previous_inst $inst
    }
    [lindex $tails $chain] connect $previous

    # The chain's own scan output buffer follows its new last flop
    set tail_inst [[lindex $tails $chain] getInst]
    if {[string match scan_out_buffer_* [$tail_inst getName]]} {
      lassign [$previous_inst getLocation] x y
      $tail_inst setLocation $x $y
    }
    set head [[lindex $ordered 0] getName]
    set tail [[lindex $ordered end] getName]
    lappend order_lines "chain $index clock $clock length [llength $ordered] first $head last $tail"
  }
}

# Join the latches to the supplies and legalize them beside their flops
global_connect
detailed_placement

# The chain report keeps scan_stitch.tcl's format; the lines after the
# chains (unchained and plain flops, port buffers) carry over
set old_report [open $::env(REPORTS_DIR)/scan_chains.rpt r]
set kept_lines {}
foreach line [split [read $old_report] "\n"] {
  if {$line ne "" && ![string match "chain *" $line]} {
    lappend kept_lines $line
  }
}
close $old_report
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [join [concat $order_lines $kept_lines] "\n"]
close $report

set summary [format "scan_order: %d steps within a leaf, %d between leaves, %d lockup latches (capture %s ps or more late), %d buffers swept" \
  $steps_same_leaf $steps_other_leaf $lockups $lockup_ps $swept]
# Skew of the steps between leaves (capture after launch), by range
set skew_lines {}
foreach {low high} {-1e9 0 0 5 5 10 10 15 15 1e9} {
  set count 0
  foreach skew $step_skews {
    if {$skew >= $low && $skew < $high} {
      incr count
    }
  }
  lappend skew_lines [format "steps between leaves with capture %s to %s ps late: %d" $low $high $count]
}
if {[llength $step_skews] > 0} {
  lappend skew_lines [format "latest capture of a step between leaves: %.1f ps" [tcl::mathfunc::max {*}$step_skews]]
}
set report [open $::env(REPORTS_DIR)/scan_order.rpt w]
puts $report [join [concat [list $summary] $skew_lines $report_lines] "\n"]
close $report
puts $summary
puts [join $skew_lines "\n"]
