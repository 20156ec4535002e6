source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set master [[$block findInst u_lane_0] getMaster]
set layout [plan::layout [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
set half [dict get $layout half]
set hub_east [dict get $layout hub_east]

# Streams, core clock and ring sit on the hub's west edge from south to
# north, the ring last because it runs on to lane 0. Tap, scan and results
# sit on the hub's south edge from west to east. The pins are placed one by
# one, because place_pins fails on a polygon die.
#
# The result beat is four pairs of 64 bits, and bit b of every pair is read
# from the merge storage's column b. Its pins are therefore ordered by bit
# and then by pair, m_result_tdata[b], [64+b], [128+b], [192+b], so that each
# storage column lies over its own four pins (route.tcl). In pair order, bit
# b's four outputs left its column for four places up to 118 um apart, and
# the merge's beat logic piled up where those wires crossed: two patches
# 5 um wide under the storage held all 557 of the detailed router's
# violations (run top-route-5). The stream's valid, ready and last sit in
# the middle of the data, so that the ready reaches every output register
# from the middle of the row.
set beat_pairs 4
set pair_bits 64
set result_pins {}
for {set bit 0} {$bit < $pair_bits} {incr bit} {
  if {$bit == $pair_bits / 2} {
    lappend result_pins m_result_tvalid m_result_tready m_result_tlast
  }
  for {set pair 0} {$pair < $beat_pairs} {incr pair} {
    lappend result_pins [format {m_result_tdata\[%d\]} [expr {$pair * $pair_bits + $bit}]]
  }
}
set west_groups {s_build_* clk rst_n s_probe_* ring_*}
set south_groups [concat {tck trst_n tms tdi tdo scan_en scan_in* scan_out*} $result_pins {m_result_*}]

set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend names [$bterm getName]
  }
}

proc group_pins {names groups} {
  upvar placed placed
  set ordered {}
  foreach pattern $groups {
    foreach name [lsort -dictionary $names] {
      if {[string match $pattern $name] && $name ni $placed} {
        lappend ordered $name
        lappend placed $name
      }
    }
  }
  return $ordered
}

set placed {}
set west [group_pins $names $west_groups]
set south [group_pins $names $south_groups]
foreach name $names {
  if {$name ni $placed} {
    utl::error FLW 521 "port $name has no side"
  }
}

# A pin and the wire that leaves it must clear the grid's supply shapes on
# its layer. On the west edge these are the M4 landing pads of the M2 to M5
# via stacks, one on every rail where the first M5 stripes cross the rows;
# on the south edge they are the M5 stripes themselves. Pins placed evenly
# without regard to them left 107 router violations at the west edge and
# 23 at the south edge, M4 and M5 shorts and spacing against VDD and VSS
# (run top-route-3). Each pin therefore goes to the free track nearest its
# even share of the edge: on M4 at least 0.072 um from a rail's centre line,
# on M5 at least 0.072 um from a stripe's edge.
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(0.072 * $dbu)}]

proc free_tracks {tracks forbidden clearance} {
  set free {}
  foreach track $tracks {
    set clear 1
    foreach interval $forbidden {
      lassign $interval low high
      if {$track > $low - $clearance && $track < $high + $clearance} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }
  return $free
}

# the free track nearest to each wanted position, each track used once
proc assign_tracks {wanted free} {
  set used [dict create]
  set chosen {}
  foreach position $wanted {
    set best ""
    foreach track $free {
      if {[dict exists $used $track]} {
        continue
      }
      if {$best eq "" || abs($track - $position) < abs($best - $position)} {
        set best $track
      }
    }
    if {$best eq ""} {
      utl::error FLW 523 "no free track is left for a pin"
    }
    dict set used $best 1
    lappend chosen $best
  }
  return $chosen
}

# rail centre lines: the rows' lower and upper edges
set rails [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rails [$box yMin] 1
  dict set rails [$box yMax] 1
}
set rail_lines {}
foreach y [dict keys $rails] {
  lappend rail_lines [list $y $y]
}

# M5 supply stripes that reach the south edge
set stripes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box yMin] < 5 * $dbu} {
        lappend stripes [list [$box xMin] [$box xMax]]
      }
    }
  }
}
if {![llength $stripes]} {
  utl::error FLW 524 "no M5 supply stripe reaches the south edge; run the grid first"
}

set tech [ord::get_db_tech]
set m4_tracks {}
foreach y [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
  lappend m4_tracks $y
}
set m5_tracks {}
foreach x [[$block findTrackGrid [$tech findLayer M5]] getGridX] {
  lappend m5_tracks $x
}

set margin 2.0
set step [expr {($half - 2 * $margin) / ([llength $west] - 1)}]
set wanted {}
for {set index 0} {$index < [llength $west]} {incr index} {
  lappend wanted [expr {round(($margin + $index * $step) * $dbu)}]
}
set free [free_tracks $m4_tracks $rail_lines $clearance]
set free [lmap y $free {expr {$y >= $margin * $dbu && $y <= ($half - $margin) * $dbu ? $y : [continue]}}]
foreach name $west y [assign_tracks $wanted $free] {
  place_pin -pin_name $name -layer M4 -location [list 0 [expr {double($y) / $dbu}]] -pin_size {0.4 0.024} -force_to_die_boundary
}
set step [expr {($hub_east - 2 * $margin) / ([llength $south] - 1)}]
set wanted {}
for {set index 0} {$index < [llength $south]} {incr index} {
  lappend wanted [expr {round(($margin + $index * $step) * $dbu)}]
}
set free [free_tracks $m5_tracks $stripes $clearance]
set free [lmap x $free {expr {$x >= $margin * $dbu && $x <= ($hub_east - $margin) * $dbu ? $x : [continue]}}]
foreach name $south x [assign_tracks $wanted $free] {
  place_pin -pin_name $name -layer M5 -location [list [expr {double($x) / $dbu}] 0] -pin_size {0.024 0.4} -force_to_die_boundary
}
utl::info FLW 522 "[llength $west] pins on the west edge below $half um, [llength $south] on the south edge west of [format %.3f $hub_east] um, each on a track clear of the grid's supply shapes"
