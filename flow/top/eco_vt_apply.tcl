# Makes the threshold swaps that eco_vt.tcl chose (5_2_eco_vt_swaps.txt) on
# the routed top, in a session of its own: with no timing or router loaded,
# a swap leaves every wire as routed. Writes 5_2_route.odb. Runs only with
# ECO_REPAIR = vt; the other settings write that database in eco.tcl.
if {$::env(ECO_REPAIR) ne "vt"} {
  puts "eco vt apply: ECO_REPAIR is $::env(ECO_REPAIR), nothing to do"
  exit
}
read_db $::env(RESULTS_DIR)/5_2_route_routed.odb
set db [ord::get_db]
set block [ord::get_db_block]

proc eco_vt_box {mterm} {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $boxes]
}

source [file join [file dirname [info script]] eco_vt_wires.tcl]
set wires [eco_vt_wire_table $block]

set list [open $::env(RESULTS_DIR)/5_2_eco_vt_swaps.txt]
set swaps 0
while {[gets $list line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 3} {
    utl::error FLW 592 "eco vt apply: cannot read the line '$line'"
  }
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 593 "eco vt apply: no cell $name in the routed database"
  }
  set old [$inst getMaster]
  set new [$db findMaster $to]
  if {[$old getName] ne $from || $new eq "NULL"} {
    utl::error FLW 594 "eco vt apply: $name is [$old getName], not $from, or $to is not in the library"
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    utl::error FLW 595 "eco vt apply: $from and $to differ in outline"
  }
  foreach mterm [$old getMTerms] {
    set twin [$new findMTerm [$mterm getName]]
    if {$twin eq "NULL" || [eco_vt_box $mterm] ne [eco_vt_box $twin]} {
      utl::error FLW 596 "eco vt apply: pin [$mterm getName] differs between $from and $to"
    }
  }
  set place [list {*}[$inst getLocation] [$inst getOrient]]
  $inst swapMaster $new
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    utl::error FLW 597 "eco vt apply: $name moved in the swap"
  }
  incr swaps
}
close $list

# every net keeps its wiring
eco_vt_wire_check $block $wires
utl::info FLW 599 "eco vt apply: $swaps cells swapped, 0 moved, [dict size $wires] nets keep their wires, 0 rerouted"
write_db $::env(RESULTS_DIR)/5_2_route.odb
