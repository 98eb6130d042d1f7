# Scan flop swap
#
# Reads the floorplanned database. Replaces every DFFHQN flop by the scan flop
# of the same drive and threshold (SDFH), keeping its name, D, CLK and QN, and
# ties SE to the scan_en port. SI stays open until scan_stitch.tcl. The kit's
# scan_replace fails on ASAP7, so this is done in odb. The first stage of a
# synchronizer stays a plain flop, so that no chain starts or ends on it.

set block [ord::get_db_block]
set db [ord::get_db]
set first_stage_pattern {*first_stage*}
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0

# Collect the plain flops first, as the loop below changes the instance list
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Swap each flop
foreach inst $flops {
  set name [$inst getName]
  if {[string match $first_stage_pattern $name]} {
    incr kept
    continue
  }
  regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive threshold
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan_swap: $swapped flops swapped to SDFH, $kept synchronizer first stages kept plain"
