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
# They sit above the middle of the storage below, whose entry lines they
# drive along its rows.
set ::merge_anchors {}
set scale [$block getDbUnitsPerMicron]
set anchor_x [expr {int(68.0 * $scale)}]
set anchor_y [expr {int(70.74 * $scale)}]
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

# Each lane FIFO's storage is held in the hub beside the merge, so that the
# read select and the data it picks stay in the hub and only the write from
# the route registers crosses the strip. Left free, the storage followed
# the route registers, and the read path from lane 7's strip back to the
# hub missed by 412 ps at global route (run top-route-2). A flip-flop every
# third row, not every second, leaves the storage at about half the rows'
# area: at every second row its 10 um bins stood at 66 to 77% after
# placement, which the detailed router's first pass left with 30,810
# violations, most on M2 (run top-place-6).
#
# The storage is laid out as a bit-sliced datapath: one column for each of
# the pair's 64 bits, and one row for each lane and entry, a lane's eight
# entries in neighbouring rows. A lane's head bit is then picked from eight
# flip-flops in one column, and the merge's select for that bit gathers the
# eight lanes' heads along the same column, so the select is spread over
# the width of the storage; the entry and select lines run along the rows.
# With one stripe of columns a lane instead, the eight heads of every bit
# met in the middle of the stripes: global route used 87% of M2 and 88% of
# M3 in that 35 um patch, and the detailed router left 865 violations
# there (run top-route-3). The storage starts 16.2 um above the south
# edge, which leaves the result FIFO and port registers a band below it:
# starting at 10.8 um, that band was the hub's busiest place at global
# route, 79.5% of M2 (run top-place-9).
#
# Column b stands over the four result pins of bit b, which pins.tcl puts
# side by side, so that the beat's select for bit b, its skid and output
# registers and its pins lie in one vertical slice. With columns at an even
# 1.62 um pitch from x 20 um and the pins in pair order, bit b's outputs
# crossed the slices of up to 73 other bits, and the router's violations
# lay in two 5 um patches where the crossing wires and the beat logic met,
# just under the storage's lower edge wherever it was: 34 at 16.2 um (run
# top-route-4), 557 at 21.6 um (run top-route-5).
set pair_bits 64
set beat_pairs 4
set entries 8
set row_pitch [expr {int(0.81 * $scale)}]
set storage_y [expr {int(16.2 * $scale)}]

set storage {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_merge/g_lane\\?\[(\d+)\\?\]\.u_fifo/storage\\?\[(\d+)\\?\]} $name -> lane bit]} {
    continue
  }
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  lappend storage [list $inst $lane $bit]
}
if {[llength $storage] != 8 * $entries * $pair_bits} {
  utl::error FLW 517 "found [llength $storage] merge FIFO storage flip-flops, expected [expr {8 * $entries * $pair_bits}]"
}

# the placement grid of the row that the storage starts in
set site_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $storage_y && [$box yMax] > $storage_y} {
    set site_row $row
    break
  }
}
if {$site_row eq ""} {
  utl::error FLW 518 "no row at the merge storage's lower edge"
}
set site_width [[$site_row getSite] getWidth]
set site_origin [lindex [$site_row getOrigin] 0]
set flop_width 0
foreach item $storage {
  set flop_width [expr {max($flop_width, [[[lindex $item 0] getMaster] getWidth])}]
}

# each column's left edge, centred on its four pins and on the site grid
set columns {}
for {set bit 0} {$bit < $pair_bits} {incr bit} {
  set sum 0
  for {set pair 0} {$pair < $beat_pairs} {incr pair} {
    set port "m_result_tdata\[[expr {$pair * $pair_bits + $bit}]\]"
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
      utl::error FLW 519 "merge storage: port $port has no pin"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2}]
  }
  set left [expr {$sum / $beat_pairs - $flop_width / 2}]
  set left [expr {$site_origin + round(double($left - $site_origin) / $site_width) * $site_width}]
  if {$bit > 0 && $left - [lindex $columns end] < $flop_width} {
    utl::error FLW 520 "merge storage: columns [expr {$bit - 1}] and $bit overlap"
  }
  lappend columns $left
}

set storage_count 0
foreach item $storage {
  lassign $item inst lane bit
  set column [expr {$bit % $pair_bits}]
  set row [expr {$lane * $entries + $bit / $pair_bits}]
  $inst setLocation [lindex $columns $column] [expr {$storage_y + $row * $row_pitch}]
  $inst setPlacementStatus FIRM
  lappend ::merge_anchors [$inst getName]
  incr storage_count
}
utl::info FLW 513 "$storage_count merge FIFO storage flip-flops held in the hub"

# The merge's read select gathers the eight lanes' heads where their
# storage stripes meet, and at the placer's density of 0.60 the bins there
# stood at 60 to 71% once the tree and the hold buffers were in; the
# detailed router left 865 of its 1,376 violations in that 35 um patch
# (run top-route-3). A partial blockage over the storage holds the placer
# there to four fifths of its density. It is taken out again after global
# placement (global_place.tcl), since only the global placer reads it.
set ::merge_blockage [odb::dbBlockage_create $block \
  [expr {[lindex $columns 0] - int(2.0 * $scale)}] [expr {$storage_y - int(2.0 * $scale)}] \
  [expr {[lindex $columns end] + $flop_width + int(2.0 * $scale)}] \
  [expr {$storage_y + 8 * $entries * $row_pitch + int(2.0 * $scale)}]]
$::merge_blockage setMaxDensity 80
set box [$::merge_blockage getBBox]
utl::info FLW 514 "partial blockage at 80% over the merge storage, [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] to [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] um"

# The TAP's data register captures the BIST fail bits, and left free its
# 83 flip-flops followed them out to every lane, from x 82 to 438 um and y
# 14 to 306 um; the tck tree that reached them had a slew of 305 ps against
# the 60 ps limit, and hold missed by 80 ps at FF between them and the
# TAP's state (run top-route-3). They are held in a block beside the TAP's
# controller during global placement, shifting in a snake, and the fail
# flip-flops of the core clock carry the bits in from the lanes.
set ::tap_anchors {}
set column_pitch [expr {int(1.62 * $scale)}]
set tap_x [expr {int(106.0 * $scale)}]
set tap_y [expr {int(110.16 * $scale)}]
set tap_columns 8
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_tap/data_shift\\?\[(\d+)\\?\]} [$inst getName] -> bit] && [[$inst getMaster] isSequential]} {
    lappend registers [list $bit $inst]
  }
}
foreach item [lsort -integer -index 0 $registers] {
  lassign $item bit inst
  set row [expr {$bit / $tap_columns}]
  set column [expr {$row % 2 ? $tap_columns - 1 - $bit % $tap_columns : $bit % $tap_columns}]
  $inst setLocation [expr {$tap_x + $column * $column_pitch}] [expr {$tap_y + $row * $row_pitch}]
  $inst setPlacementStatus FIRM
  lappend ::tap_anchors [$inst getName]
}
if {![llength $::tap_anchors]} {
  utl::error FLW 515 "no TAP data register found to hold"
}
utl::info FLW 516 "[llength $::tap_anchors] TAP data register flip-flops held beside the TAP"
