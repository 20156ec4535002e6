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
set anchor_y [expr {int(82.0 * $scale)}]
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

# Each lane FIFO's storage is held in the hub beside the merge, one stripe of
# columns a lane, so that the read select and the data it picks stay in the
# hub and only the write from the route registers crosses the strip. Left
# free, the storage followed the route registers, and the read path from
# lane 7's strip back to the hub missed by 412 ps at global route (run
# top-route-2). A flip-flop every third row, not every second, leaves the
# storage at about half the rows' area: at every second row its 10 um bins
# stood at 66 to 77% after placement, which the detailed router's first
# pass left with 30,810 violations, most on M2 (run top-place-6).
set columns_per_lane 6
set column_pitch [expr {int(2.16 * $scale)}]
set row_pitch [expr {int(0.81 * $scale)}]
set storage_x [expr {int(20.0 * $scale)}]
set storage_y [expr {int(8.1 * $scale)}]
set storage_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_merge/g_lane\\?\[(\d+)\\?\]\.u_fifo/storage\\?\[(\d+)\\?\]} $name -> lane bit]} {
    continue
  }
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set column [expr {$lane * $columns_per_lane + $bit % $columns_per_lane}]
  set row [expr {$bit / $columns_per_lane}]
  $inst setLocation [expr {$storage_x + $column * $column_pitch}] [expr {$storage_y + $row * $row_pitch}]
  $inst setPlacementStatus FIRM
  lappend ::merge_anchors $name
  incr storage_count
}
utl::info FLW 513 "$storage_count merge FIFO storage flip-flops held in the hub"
