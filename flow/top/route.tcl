# Route registers are fixed under the lane pin that they serve while global
# placement puts the rest around them. Placement regions would do the same,
# but the global placer diverges on a region inside a polygon die (GPL-0304).
source [file join [file dirname [info script]] route_registers.tcl]

set block [ord::get_db_block]
set half [expr {[[$block getDieArea] yMax] / 2}]
set ::route_registers {}
set counts {}
dict for {name use} [route_registers $block] {
  lassign $use lane x
  set box [$lane getBBox]
  if {[$box yMin] < $half} {
    set y [expr {[$box yMin] / 2}]
  } else {
    set y [expr {($half + [$box yMin]) / 2}]
  }
  set inst [$block findInst $name]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus FIRM
  lappend ::route_registers $name
  dict incr counts [$lane getName]
}
dict for {lane count} $counts {
  utl::info FLW 511 "$count route registers fixed in front of $lane"
}
