# Scan chain stitching by location
#
# Reads the globally placed database and SCAN_CHAINS (triples: clock port,
# first scan index, number of chains). Sorts the scan flops of each clock into
# bands across the core's longer side and threads each band out and back in
# serpentines, from scan_in[k] through SI and QN to scan_out[k]. Writes
# REPORTS_DIR/scan_chains.rpt with each chain's length. SDFH has only QN, so
# every chain inverts at each flop. A scan output that had no port buffer
# gets one, so that the last flop's functional net never meets the port.

set block [ord::get_db_block]
set report_lines {}
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set port_buffers 0

# Find the clock port behind a clock pin, through gates and buffers
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Find the net that drives an output port's tie, through port buffers
proc scan_out_pin {bterm} {
  set net [$bterm getNet]
  set sink ""
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list bterm $bterm]
    }
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      if {$sink eq ""} {
        return [list bterm $bterm]
      }
      return [list iterm $sink]
    }
    set sink [$inst findITerm A]
    if {$sink eq "NULL"} {
      error "scan_stitch: [$bterm getName] is driven by [$inst getName], not by a tie"
    }
    set net [$sink getNet]
  }
  error "scan_stitch: no tie found behind [$bterm getName]"
}

# Group the scan flops by clock port
set flops_by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  dict lappend flops_by_clock $clock $inst
}

# Split along the core's longer side
set core [$block getCoreArea]
set across_x [expr {[$core dx] >= [$core dy]}]

foreach {clock first count} $::env(SCAN_CHAINS) {
  if {![dict exists $flops_by_clock $clock]} {
    error "scan_stitch: no scan flops on clock $clock"
  }
  set flops [dict get $flops_by_clock $clock]
  dict unset flops_by_clock $clock

  # Sort by position along the split and cut into equal bands
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend keyed [list $inst $x $y]
  }
  set along [expr {$across_x ? 1 : 2}]
  set across [expr {$across_x ? 2 : 1}]
  set keyed [lsort -integer -index $along $keyed]
  set total [llength $keyed]

  for {set chain 0} {$chain < $count} {incr chain} {
    set low [expr {$chain * $total / $count}]
    set high [expr {($chain + 1) * $total / $count - 1}]
    set band [lrange $keyed $low $high]

    # Thread the band out and back in serpentines of 5 um lanes, out along its
    # first half and back along its second, so both ends lie at the lanes
    # nearest the scan ports
    set index [expr {$first + $chain}]
    set pin_box [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
    if {$across_x} {
      set pin_across [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    } else {
      set pin_across [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
    set half [expr {[llength $band] / 2}]
    set ordered {}
    foreach part [list [lrange $band 0 [expr {$half - 1}]] [lrange $band $half end]] outward {1 0} {
      set lanes {}
      foreach entry $part {
        dict lappend lanes [expr {[lindex $entry $across] / 5000}] $entry
      }
      set lane_order [lsort -integer [dict keys $lanes]]
      set first_distance [expr {abs([lindex $lane_order 0] * 5000 - $pin_across)}]
      set last_distance [expr {abs([lindex $lane_order end] * 5000 - $pin_across)}]
      set near_first [expr {$first_distance <= $last_distance}]
      if {$near_first != $outward} {
        set lane_order [lreverse $lane_order]
      }
      set forward $outward
      foreach lane $lane_order {
        set row [lsort -integer -index $along [dict get $lanes $lane]]
        if {!$forward} {
          set row [lreverse $row]
        }
        lappend ordered {*}$row
        set forward [expr {!$forward}]
      }
    }

    # Connect scan_in, SI to QN, then scan_out
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_net_$index"]
      [$block findBTerm "scan_in\[$index\]"] connect $previous
    }
    foreach entry $ordered {
      set inst [lindex $entry 0]
      set si [$inst findITerm SI]
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
        $qn connect $previous
      }
    }
    set out_bterm [$block findBTerm "scan_out\[$index\]"]
    lassign [scan_out_pin $out_bterm] kind sink
    if {$kind eq "iterm"} {
      $sink disconnect
      $sink connect $previous
    } else {
      # Rename the tie's net, which keeps the port's name and other loads
      set tie_net [$out_bterm getNet]
      $out_bterm disconnect
      if {$tie_net ne "NULL" && [$tie_net getName] eq [$out_bterm getName]} {
        $tie_net rename "scan_tie_$index"
      }

      # Drive the port through a buffer of its own, since the last flop's
      # QN also feeds its own logic; detailed placement legalizes it
      set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$index"]
      set port_net [odb::dbNet_create $block "scan_out_net_$index"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $port_net
      $out_bterm connect $port_net
      lassign [[lindex $ordered end 0] getLocation] last_x last_y
      $buffer setLocation $last_x $last_y
      $buffer setPlacementStatus PLACED
      incr port_buffers
    }

    set head [[lindex $ordered 0 0] getName]
    set tail [[lindex $ordered end 0] getName]
    lappend report_lines "chain $index clock $clock length [llength $ordered] first $head last $tail"
  }
}

# Remove ties left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Record flops left out of every chain
dict for {clock flops} $flops_by_clock {
  lappend report_lines "unchained clock '$clock' flops [llength $flops]"
}
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC_DFF)} $master]} {
    incr plain
  }
}
lappend report_lines "plain flops $plain"
lappend report_lines "scan output buffers added $port_buffers"

# Join the added buffers to the supplies
global_connect

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [join $report_lines "\n"]
close $report
puts "scan_stitch: [join $report_lines "\nscan_stitch: "]"
