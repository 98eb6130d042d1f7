# Placed database check
#
# Reads DATABASE, a placed database of LEVEL, the slow corner's Liberty (the
# routed partitions' SS views at the top) and the level's SDC in the mode
# STOAT_MODE. Fails on an SDC line that matches nothing, an unconstrained
# endpoint, a supply pin without its net after global_connect, and a macro
# that is unplaced, off the grid, outside the core or overlapping. Prints
# each check and exits 1 on any fault.

set level $::env(LEVEL)
set mode $::env(STOAT_MODE)
set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set faults 0

proc report_check {label found details} {
  global faults level mode
  if {$found == 0} {
    puts "check_placed: $level $mode: $label: pass"
    return
  }
  incr faults $found
  puts "check_placed: $level $mode: $label: FAIL ($found)"
  foreach line [lrange $details 0 19] {
    puts "  $line"
  }
  if {[llength $details] > 20} {
    puts "  ... [expr {[llength $details] - 20}] more"
  }
}

# Read the slow corner
foreach threshold {RVT LVT SLVT} {
  foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SIMPLE_%s_211120.lib.gz SEQ_%s_220123.lib} {
    read_liberty $lib_folder/asap7sc7p5t_[format $group ${threshold}_SS_nldm]
  }
}
foreach sram {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x34} {
  read_liberty $lib_folder/$sram.lib
}
if {$level eq "stoat_amo"} {
  foreach partition {amo_bank amo_fop} {
    read_liberty $::env(BUILD)/$partition/final/${partition}_SS.lib
  }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Read the SDC and keep every warning it raises
# The flow saves the SDC through write_sdc, which drops what matched
# nothing, so the level's own file is read here.
sta::redirect_string_begin
set read_failed [catch {read_sdc $::env(STOAT_ROOT)/constraints/$level.sdc} read_error]
set sdc_text [sta::redirect_string_end]
set sdc_faults {}
foreach line [split $sdc_text "\n"] {
  if {[regexp {WARNING|ERROR|not found|matches nothing} $line]} {
    lappend sdc_faults $line
  }
}
if {$read_failed} {
  lappend sdc_faults "read_sdc stopped: $read_error"
}
report_check "constraints that match nothing" [llength $sdc_faults] $sdc_faults

# Find endpoints that no constraint times
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoint_text [sta::redirect_string_end]
set endpoints {}
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $endpoint_text -> count]} {
  foreach line [lrange [split [string trim $endpoint_text] "\n"] 1 end] {
    lappend endpoints [string trim $line]
  }
  report_check "unconstrained endpoints" $count $endpoints
} else {
  report_check "unconstrained endpoints" 0 {}
}

# Connect the supplies by the database's rules, then find open supply pins
global_connect
set open_supplies {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName] ($type) has no net"
    } elseif {[$net getSigType] ne $type} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName] ($type) is on [$net getName] ([$net getSigType])"
    }
  }
}
puts "check_placed: $level $mode: $supply_pins supply pins"
report_check "unconnected supply pins" [llength $open_supplies] $open_supplies

# Hold each macro to the core, the grids and its neighbours
# The kit's manufacturing grid is one database unit, so a macro is also held
# to the rows' site grid, on which the floorplan places it.
set grid [[ord::get_db_tech] getManufacturingGrid]
set row [lindex [$block getRows] 0]
lassign [$row getOrigin] row_x row_y
set site_width [[$row getSite] getWidth]
set site_height [[$row getSite] getHeight]
set core [$block getCoreArea]
set macros {}
set macro_faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend macro_faults "$name is not placed ([$inst getPlacementStatus])"
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name lies outside the core"
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend macro_faults "$name at ($x, $y) is off the manufacturing grid of $grid"
  }
  if {($x - $row_x) % $site_width != 0 || ($y - $row_y) % $site_height != 0} {
    lappend macro_faults "$name at ($x, $y) is off the site grid of $site_width x $site_height"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend macro_faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts "check_placed: $level $mode: [llength $macros] macros"
report_check "illegal macros" [llength $macro_faults] $macro_faults

# Check the macros and fixed cells for legal placement
# After global placement the standard cells are not yet legal, so they are
# removed from this session's copy first; nothing is written back.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
    odb::dbInst_destroy $inst
  }
}
set placement_failed [catch {check_placement -verbose} placement_error]
if {$placement_failed} {
  report_check "legal placement of macros and fixed cells" 1 [list "check_placement: $placement_error"]
} else {
  report_check "legal placement of macros and fixed cells" 0 {}
}

# Fail on any fault
if {$faults > 0} {
  puts "check_placed: $level $mode: FAIL, $faults faults in $::env(DATABASE)"
  exit 1
}
puts "check_placed: $level $mode: PASS"
