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

# The beat's skid and output registers stand under their storage column, in
# the band between the storage and the result pins: skid registers of pairs
# 0 to 3 in the upper four of eight rows from 6.48 um down to 2.70 um,
# output registers below them, a row apart. Left free, the placer drew them and the beat's logic in from
# both ends of the row towards its 32 select lines: the band's logic stood
# between x 25 and 120 um under storage and pins from 14 to 134 um, and the
# detailed router left 1,049 violations at x 100 to 120 um and 379 at 30 to
# 40 um, where the wires from the row's ends met that crowd (run
# top-route-6). Held under their columns, each bit's slice runs straight
# down from its storage to its pins, and the select lines' loads spread over
# the whole row.
set band_top [expr {int(6.48 * $scale)}]
set band_pitch [expr {int(0.54 * $scale)}]
set band_count 0
foreach inst [$block getInsts] {
  if {![regexp {^u_merge/(skid_data|m_result_tdata)\\?\[(\d+)\\?\]} [$inst getName] -> kind bit]} {
    continue
  }
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set slot [expr {$bit / $pair_bits + ($kind eq "skid_data" ? 0 : $beat_pairs)}]
  $inst setLocation [lindex $columns [expr {$bit % $pair_bits}]] [expr {$band_top - $slot * $band_pitch}]
  $inst setPlacementStatus FIRM
  lappend ::merge_anchors [$inst getName]
  incr band_count
}
if {$band_count != 2 * $beat_pairs * $pair_bits} {
  utl::error FLW 578 "found $band_count skid and output flip-flops of the merge, expected [expr {2 * $beat_pairs * $pair_bits}]"
}
utl::info FLW 579 "$band_count skid and output flip-flops held under their storage columns"

# The beat's own gates stand in their bit's column too, above the skid
# registers. A gate belongs to bit b when, within five levels of logic, it
# reaches the skid and output flip-flops of bit b alone; the select lines'
# buffers and decoders reach many bits and stay free. With only the
# flip-flops held, the placer still drew these gates in from both ends of
# the row: each select line is one net over all 64 slices, and its outer
# pins are the ones pulled inwards, so the gates stood at x 30 to 115 um
# under columns from 14 to 134 um (run top-place-12). Each column's gates
# are packed row by row from 7.29 um upwards, the gates nearest the
# flip-flops lowest, a site apart, over half of the column's width. Over
# seven tenths of it, from 9.72 um with the registers above 9.45 um, every
# 5 um bin of the band held 930 to 1,025 instance pins once placed, more
# than the densest bin of top-route-6 (927; run top-place-14).
set reach {}
set level {}
foreach inst [$block getInsts] {
  if {![regexp {^u_merge/(skid_data|m_result_tdata)\\?\[(\d+)\\?\]} [$inst getName] -> kind bit]} {
    continue
  }
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set column [expr {$bit % $pair_bits}]
  set front {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [$iterm getNet] ne "NULL"} {
      lappend front [$iterm getNet]
    }
  }
  for {set depth 1} {$depth <= 5 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set gate [$iterm getInst]
        set name [$gate getName]
        if {[[$gate getMaster] isSequential] || ![regexp {^u_merge/([^/]+|g_beat\\?\[\d+\\?\]\.u_beat/[^/]+)$} $name]} {
          continue
        }
        if {![dict exists $reach $name]} {
          dict set reach $name {}
          dict set level $name $depth
        }
        if {$column ni [dict get $reach $name]} {
          dict lappend reach $name $column
        }
        dict set level $name [expr {min([dict get $level $name], $depth)}]
        foreach input [$gate getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    # in database order, since a handle's text is its address, which
    # changes from run to run
    set by_id {}
    foreach net $next {
      dict set by_id [$net getId] $net
    }
    set front {}
    foreach id [lsort -integer [dict keys $by_id]] {
      lappend front [dict get $by_id $id]
    }
  }
}
set column_gates {}
dict for {name reached} $reach {
  if {[llength $reached] == 1} {
    dict lappend column_gates [lindex $reached 0] [list [dict get $level $name] $name]
  }
}
set gate_y [expr {int(7.29 * $scale)}]
set gate_top [expr {int(15.93 * $scale)}]
set row_height [expr {int(0.27 * $scale)}]
set gate_fill 0.5
set gate_count 0
set gate_free 0
for {set column 0} {$column < $pair_bits} {incr column} {
  if {![dict exists $column_gates $column]} {
    continue
  }
  set left [lindex $columns $column]
  set width [expr {$column + 1 < $pair_bits ? [lindex $columns [expr {$column + 1}]] - $left : $left - [lindex $columns [expr {$column - 1}]]}]
  set x $left
  set y $gate_y
  foreach item [lsort -integer -index 0 [dict get $column_gates $column]] {
    set gate [$block findInst [lindex $item 1]]
    set gate_width [[$gate getMaster] getWidth]
    if {$x > $left && $x + $gate_width > $left + $gate_fill * $width} {
      set x $left
      incr y $row_height
    }
    if {$y > $gate_top} {
      incr gate_free
      continue
    }
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    lappend ::merge_anchors [$gate getName]
    incr gate_count
    set x [expr {$x + $gate_width + $site_width}]
  }
}
utl::info FLW 580 "$gate_count beat gates held in their bit's column, $gate_free left free for want of room"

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
