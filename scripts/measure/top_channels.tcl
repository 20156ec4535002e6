source [file join [file dirname [info script]] figures.tcl]
set database [input_file TOP_ODB build/top_flow/results/asap7/bje_top/base/6_final.odb]

read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc um {value} {
  format %.3f [expr {double($value) / $::micron}]
}

set boxes {}
foreach inst [$block getInsts] {
  if {[regexp {^u_lane_(\d)$} [$inst getName] -> index]} {
    dict set boxes $index [$inst getBBox]
  }
}
if {[lsort [dict keys $boxes]] ne {0 1 2 3 4 5 6 7}} {
  puts "error: the lanes are [lsort [dict keys $boxes]], not u_lane_0 to u_lane_7"
  exit 1
}

# gaps between neighbours, lanes 0 to 2 in the north-west row and 3 to 7 in the south row
foreach {row members} {north_west {0 1 2} south {3 4 5 6 7}} {
  set ordered [lsort -command {apply {{a b} {
    expr {[[dict get $::boxes $a] xMin] - [[dict get $::boxes $b] xMin]}
  }}} $members]
  set widest 0
  set narrowest ""
  foreach west [lrange $ordered 0 end-1] east [lrange $ordered 1 end] {
    set gap [expr {[[dict get $boxes $east] xMin] - [[dict get $boxes $west] xMax]}]
    puts "gap u_lane_$west u_lane_$east [um $gap] um"
    set widest [expr {max($widest, $gap)}]
    set narrowest [expr {$narrowest eq "" ? $gap : min($narrowest, $gap)}]
  }
  figure top_${row}_gap_max_um [um $widest] 12
  figure top_${row}_gap_min_um [um $narrowest] 0 min
}

# channel between the rows, over the lanes that face each other
set channel 0
foreach upper {0 1 2} {
  set upper_box [dict get $boxes $upper]
  foreach lower {3 4 5 6 7} {
    set lower_box [dict get $boxes $lower]
    if {[$lower_box xMax] > [$upper_box xMin] && [$lower_box xMin] < [$upper_box xMax]} {
      set channel [expr {max($channel, [$upper_box yMin] - [$lower_box yMax])}]
    }
  }
}
figure top_channel_um [um $channel] 12

# lane outlines against the north-east quarter of the die's bounding box
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set intrusion 0
dict for {index box} $boxes {
  set depth [expr {min([$box xMax] - $middle_x, [$box yMax] - $middle_y)}]
  set intrusion [expr {max($intrusion, $depth)}]
}
figure top_lanes_in_north_east_um [um $intrusion] 0

finish top_channels
