# Runs through the flow's own make run (make top-check), which supplies the
# flow's settings, on the database named by CHECK_ODB.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. flow scripts scan_domains.tcl]
source [file join [file dirname [info script]] .. flow top route_registers.tcl]

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::micron}]
}

# L outline
set die [$block getDieArea]
set side [$die xMax]
set half [expr {$side / 2}]
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die yMax] != $side} {
  fail "the die is not a square from the origin"
}
set corners {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend corners "[$point getX] [$point getY]"
}
set corners [lsort -unique $corners]
set expected [list "0 0" "$side 0" "$side $half" "$half $half" "$half $side" "0 $side"]
if {[lsort $corners] ne [lsort $expected]} {
  fail "the die is not the L of side [um $side] um: $corners"
}

# nothing of the block in the north-east quarter
proc in_quarter {box} {
  expr {[$box xMax] > $::half && [$box yMax] > $::half}
}
foreach row [$block getRows] {
  if {[in_quarter [$row getBBox]]} {
    fail "row [$row getName] reaches into the north-east quarter"
  }
}
foreach inst [$block getInsts] {
  if {[in_quarter [$inst getBBox]]} {
    fail "[$inst getName] reaches into the north-east quarter"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[in_quarter $box]} {
        fail "pin [$bterm getName] lies in the north-east quarter"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_quarter $box]} {
        fail "a [$net getName] shape lies in the north-east quarter"
        break
      }
    }
  }
}

# lanes: R0, pins south, in their rows, with gaps of at most 12 um
set gap_limit [ord::microns_to_dbu 12.0]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_lane_(\d)$} [$inst getName] -> index]} {
    dict set lanes $index $inst
  }
}
if {[lsort [dict keys $lanes]] ne {0 1 2 3 4 5 6 7}} {
  fail "the lanes are [lsort [dict keys $lanes]], not u_lane_0 to u_lane_7"
}
dict for {index inst} $lanes {
  if {[$inst getOrient] ne "R0"} {
    fail "[$inst getName] is [$inst getOrient], not R0"
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] != 0} {
          fail "[$inst getName] pin [$mterm getName] is not on the lane's south edge"
        }
      }
    }
  }
}

set south {}
set north {}
dict for {index inst} $lanes {
  set box [$inst getBBox]
  if {$index >= 3 && [$box yMax] <= $half} {
    lappend south [list [$box xMin] $inst]
  } elseif {$index < 3 && [$box yMin] >= $half - $gap_limit && [$box xMax] <= $half} {
    lappend north [list [$box xMin] $inst]
  } else {
    fail "[$inst getName] is out of its row"
  }
}
foreach row [list $south $north] {
  set previous ""
  foreach item [lsort -integer -index 0 $row] {
    set inst [lindex $item 1]
    if {$previous ne ""} {
      set gap [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]
      if {$gap <= 0 || $gap > $gap_limit} {
        fail "the gap between [$previous getName] and [$inst getName] is [um $gap] um"
      }
    }
    set previous $inst
  }
}
set channel 0
foreach item $north {
  set upper [[lindex $item 1] getBBox]
  foreach other $south {
    set lower [[lindex $other 1] getBBox]
    if {[$lower xMax] > [$upper xMin] && [$lower xMin] < [$upper xMax]} {
      set channel [expr {max($channel, [$upper yMin] - [$lower yMax])}]
      if {[$upper yMin] - [$lower yMax] > $gap_limit} {
        fail "the channel between [[lindex $other 1] getName] and [[lindex $item 1] getName] is [um [expr {[$upper yMin] - [$lower yMax]}]] um"
      }
    }
  }
}
set strip [tcl::mathfunc::min {*}[lmap item $south {[[lindex $item 1] getBBox] yMin}]]
set hub_east [expr {[lindex [lsort -integer -index 0 $south] 0 0] - $gap_limit}]
if {$strip < [ord::microns_to_dbu 16.0]} {
  fail "the south strip is [um $strip] um, under 16 um"
}
if {$hub_east < [ord::microns_to_dbu 148.0]} {
  fail "the hub is [um $hub_east] um wide, well under 150 um"
}
puts [format "outline: side %.2f um, strip %.2f um, channel %.2f um, hub %.2f um" [um $side] [um $strip] [um $channel] [um $hub_east]]

set pin_boxes {}

# pins by side: streams, ring and core clock on the hub's west edge; results, tap and scan on its south edge
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[string match s_probe_* $name] || [string match s_build_* $name] || [string match ring_* $name] || $name in {clk rst_n}} {
    set edge west
  } elseif {[string match m_result_* $name] || [string match scan_* $name] || $name in {tck trst_n tms tdi tdo}} {
    set edge south
  } else {
    fail "port $name belongs to no side"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {$edge eq "west" && ([$box xMin] != 0 || [$box yMax] > $half)} {
        fail "port $name is not on the hub's west edge"
      } elseif {$edge eq "south" && ([$box yMin] != 0 || [$box xMax] > $hub_east)} {
        fail "port $name is not on the hub's south edge"
      }
      if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
        fail "port $name is on [[$box getTechLayer] getName], above M7"
      }
      if {[$box xMin] < 0 || [$box yMin] < 0} {
        fail "port $name lies outside the die"
      }
      lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
    }
  }
}

# no two pins on one spot
set pin_boxes [lsort -index 2 -integer [lsort -index 1 -integer $pin_boxes]]
for {set first 0} {$first < [llength $pin_boxes]} {incr first} {
  lassign [lindex $pin_boxes $first] layer x0 y0 x1 y1 name
  for {set second [expr {$first + 1}]} {$second < [llength $pin_boxes]} {incr second} {
    lassign [lindex $pin_boxes $second] other_layer ox0 oy0 ox1 oy1 other
    if {$oy0 >= $y1} {
      break
    }
    if {$layer eq $other_layer && $ox0 < $x1 && $x0 < $ox1 && $oy0 < $y1 && $y0 < $oy1} {
      fail "ports $name and $other overlap"
    }
  }
}

# routing layers: signals on M1 to M7, supplies up to M9
set top_signal [[$tech findLayer M7] getRoutingLevel]
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {[[$tech findLayer $::env($variable)] getRoutingLevel] > $top_signal} {
    fail "$variable is $::env($variable), above M7"
  }
}
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M7"
}
if {[$block getMaxRoutingLayer] > $top_signal} {
  fail "the database routes signals up to level [$block getMaxRoutingLayer], above M7"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [[$tech findLayer M9] getRoutingLevel]} {
        fail "[$net getName] has a strap on [$layer getName], above M9"
        break
      }
    }
  }
}

# utilization of the room that the lanes leave, against the flow's placement density
set cell_area 0.0
set lane_area 0.0
set cells 0
set fast_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set lane_area [expr {$lane_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE"} {
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr fast_cells
      }
    }
  }
}
set outline_area [expr {0.75 * [um $side] * [um $side]}]
set utilization [expr {$cell_area / ($outline_area - $lane_area)}]
if {$utilization > $::env(PLACE_DENSITY)} {
  fail [format "cells fill %.1f%% of the room beside the lanes, above the placement density %s" [expr {100 * $utilization}] $::env(PLACE_DENSITY)]
}
set fast_share [expr {100.0 * $fast_cells / $cells}]
if {$fast_share > 35.0} {
  fail [format "%.1f%% of the cells are SLVT, above 35%%" $fast_share]
}
puts [format "utilization: %.1f%% of %.0f um2 beside the lanes, lanes %.1f%% of the L, %d cells, %.1f%% SLVT" \
  [expr {100 * $utilization}] [expr {$outline_area - $lane_area}] [expr {100 * $lane_area / $outline_area}] $cells $fast_share]

# route registers in the strip or channel in front of their lane
set reach [ord::microns_to_dbu 20.0]
set route_count 0
set astray {}
dict for {name use} [route_registers $block] {
  set lane [lindex $use 0]
  set lane_box [$lane getBBox]
  set box [[$block findInst $name] getBBox]
  incr route_count
  if {[$box yMax] > [$lane_box yMin] || [$lane_box yMin] - [$box yMin] > $reach
      || [$box xMax] < [$lane_box xMin] - $gap_limit || [$box xMin] > [$lane_box xMax] + $gap_limit} {
    dict lappend astray [$lane getName] $name
  }
}
dict for {lane names} $astray {
  fail "[llength $names] route registers of $lane are not in front of it, [lindex $names 0] among them"
}
puts "route registers: $route_count"

# The merge's storage column of bit b stands over the result pins of bit b
# in the four pairs of the beat (flow/top/pins.tcl, flow/top/route.tcl).
set pair_bits 64
set beat_pairs 4
# The beat's skid and output flip-flops of bit b stand under that column,
# between the storage and the pins (flow/top/route.tcl).
set column_x {}
set band_x {}
set band_high {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set box [$inst getBBox]
  if {[regexp {^u_merge/g_lane\\?\[\d+\\?\]\.u_fifo/storage\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    dict lappend column_x [expr {$bit % $pair_bits}] [expr {([$box xMin] + [$box xMax]) / 2}]
  } elseif {[regexp {^u_merge/(skid_data|m_result_tdata)\\?\[(\d+)\\?\]} [$inst getName] -> kind bit]} {
    dict lappend band_x [expr {$bit % $pair_bits}] [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMax] > [ord::microns_to_dbu 16.2]} {
      lappend band_high [$inst getName]
    }
  }
}
set astray {}
set worst 0
set band_astray {}
set band_worst 0
for {set bit 0} {$bit < $pair_bits} {incr bit} {
  set sum 0
  for {set pair 0} {$pair < $beat_pairs} {incr pair} {
    set bterm [$block findBTerm "m_result_tdata\[[expr {$pair * $pair_bits + $bit}]\]"]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
      fail "m_result_tdata\[[expr {$pair * $pair_bits + $bit}]\] has no pin"
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2}]
  }
  if {![dict exists $column_x $bit]} {
    fail "the merge storage has no flip-flop for bit $bit"
    continue
  }
  set pins [expr {$sum / $beat_pairs}]
  foreach x [dict get $column_x $bit] {
    set distance [expr {abs($x - $pins)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > [ord::microns_to_dbu 2.0]} {
      lappend astray $bit
      break
    }
  }
  if {![dict exists $band_x $bit] || [llength [dict get $band_x $bit]] != 2 * $beat_pairs} {
    fail "the merge has not [expr {2 * $beat_pairs}] skid and output flip-flops for bit $bit"
    continue
  }
  foreach x [dict get $band_x $bit] {
    set distance [expr {abs($x - $pins)}]
    set band_worst [expr {max($band_worst, $distance)}]
    if {$distance > [ord::microns_to_dbu 3.0]} {
      lappend band_astray $bit
      break
    }
  }
}
if {[llength $astray]} {
  fail "[llength $astray] merge storage columns lie more than 2 um beside their result pins, bit [lindex $astray 0] among them"
}
if {[llength $band_astray]} {
  fail "the skid and output flip-flops of [llength $band_astray] bits lie more than 3 um beside their result pins, bit [lindex $band_astray 0] among them"
}
if {[llength $band_high]} {
  fail "[llength $band_high] skid and output flip-flops reach above the storage's lower edge at 16.2 um, [lindex $band_high 0] among them"
}
puts "merge storage: [dict size $column_x] columns, worst [um $worst] um from their result pins"
puts "merge skid and output flip-flops: [dict size $band_x] bits, worst [um $band_worst] um from their result pins"

# scan chains
proc scan_sinks {net depth} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend sinks [list port $index]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend sinks [list flop $inst]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d)\]$} $pin -> index]} {
      lappend sinks [list lane $inst $index]
    } elseif {$depth < 32 && [one_input $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[scan_sinks [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $sinks
}

proc walk_chain {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set path {}
  while {$net ne "NULL"} {
    set sinks [scan_sinks $net 0]
    if {[llength $sinks] != 1} {
      fail "chain $index has [llength $sinks] scan loads after [llength $path] steps"
      return $path
    }
    set sink [lindex $sinks 0]
    lappend path $sink
    switch [lindex $sink 0] {
      port {
        return $path
      }
      flop {
        set net [[[lindex $sink 1] findITerm QN] getNet]
      }
      lane {
        set net [[[lindex $sink 1] findITerm "scan_out\[[lindex $sink 2]\]"] getNet]
      }
    }
  }
  fail "chain $index stops after [llength $path] steps"
  return $path
}

set registers [scan_registers]
foreach index {0 1 2 3 4 5 6 7 8 9} {
  set flops {}
  set links {}
  set end ""
  foreach step [walk_chain $block $index] {
    switch [lindex $step 0] {
      flop { lappend flops [lindex $step 1] }
      lane { lappend links "[[lindex $step 1] getName]/[lindex $step 2]" }
      port { set end [lindex $step 1] }
    }
  }
  if {$index < 8} {
    set expected_links [list "u_lane_$index/0"]
    set domain ""
  } elseif {$index == 8} {
    set expected_links {}
    set domain clk
  } else {
    set expected_links [lmap lane {0 1 2 3 4 5 6 7} {string cat u_lane_$lane /1}]
    set domain ring_clk
  }
  if {$end ne $index} {
    fail "chain $index ends at scan_out\[$end\]"
  }
  if {$links ne $expected_links} {
    fail "chain $index passes $links, not $expected_links"
  }
  if {$domain ne ""} {
    set domain_flops [expr {[dict exists $registers $domain] ? [dict get $registers $domain] : {}}]
    if {[lsort $flops] ne [lsort $domain_flops]} {
      fail "chain $index holds [llength $flops] flops, the $domain domain [llength $domain_flops]"
    }
  }
  puts "chain $index: [llength $flops] flops, [llength $links] lane links, to scan_out\[$end\]"
}
dict for {port insts} $registers {
  if {$port in {clk ring_clk}} {
    foreach inst $insts {
      if {![string match SDF* [[$inst getMaster] getName]]} {
        fail "[$inst getName] on $port is no scan flop"
      }
    }
  }
}

if {[llength $failures]} {
  puts "top floorplan check: [llength $failures] failures"
  exit 1
}
puts "top floorplan check: outline, quarter, lanes, channels, pins, layers, utilization, route registers, merge storage and chains clean"
