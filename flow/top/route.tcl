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

# The merge's choice of lanes feeds back into every lane FIFO's ready, fill
# and read pointer in one cycle, so those flip-flops are held together in the
# hub during global placement. Left free, they followed their storage out to
# the route registers, and the loop crossed the die (run top-place-3).
set ::merge_anchors {}
set scale [$block getDbUnitsPerMicron]
set anchor_x [expr {int(100.0 * $scale)}]
set anchor_y [expr {int(60.0 * $scale)}]
set step [expr {int(1.0 * $scale)}]
set index 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "u_merge/g_lane*u_fifo/*" $name]} {
    continue
  }
  if {![regexp {u_fifo/(ready|fill|read_slot)} $name]} {
    continue
  }
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  $inst setLocation [expr {$anchor_x + ($index % 8) * $step}] [expr {$anchor_y + ($index / 8) * $step}]
  $inst setPlacementStatus FIRM
  lappend ::merge_anchors $name
  incr index
}
utl::info FLW 512 "$index merge FIFO control flip-flops held in the hub"
