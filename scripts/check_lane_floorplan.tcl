# holds the placed lane and the flow's settings to the floorplan and scan
# targets; run through the flow's make run (make lane-check), which gives the
# flow's own variables, with CHECK_ODB and CHECK_FLOORPLAN_ODB
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. flow scripts scan_domains.tcl]

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc area_of {inst} {
  set master [$inst getMaster]
  set micron [[$inst getBlock] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

proc core_area {block} {
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
}

# utilization at the start, on the floorplan with its scan flops
set start_database [odb::dbDatabase_create]
odb::read_db $start_database $::env(CHECK_FLOORPLAN_ODB)
set start_block [[$start_database getChip] getBlock]
set used 0.0
foreach inst [$start_block getInsts] {
  set used [expr {$used + [area_of $inst]}]
}
set start_utilization [expr {100.0 * $used / [core_area $start_block]}]
# the outline frozen with the RTL
set start_die [$start_block getDieArea]
set start_micron [$start_block getDbUnitsPerMicron]
set start_width [expr {double([$start_die dx]) / $start_micron}]
set start_height [expr {double([$start_die dy]) / $start_micron}]
if {abs($start_width - 62.208) > 0.001 || abs($start_height - 287.28) > 0.001} {
  fail [format "the lane outline is %.3f x %.3f um, not the frozen 62.208 x 287.28 um" $start_width $start_height]
}
# The start is 54% within one point. A utilization outside that passes only
# as the miss listed in signoff/pending under bje_lane_start_utilization,
# and only at the figure that the row gives.
set listed_key bje_lane_start_utilization
set listed_figure ""
set pending_file [file join [file dirname [info script]] .. signoff pending]
if {![file readable $pending_file]} {
  fail "cannot read $pending_file"
} else {
  set channel [open $pending_file]
  foreach line [split [read $channel] "\n"] {
    if {[lindex [split [string trim $line]] 0] ne $listed_key} {
      continue
    }
    if {![regexp {\s([0-9]+\.[0-9])% at the floorplan} $line -> listed_figure]} {
      fail "the row $listed_key in signoff/pending gives no figure 'N.N% at the floorplan'"
    }
  }
  close $channel
}
set start_figure [format %.1f $start_utilization]
if {abs($start_utilization - 54.0) > 1.0} {
  set message [format "utilization at the floorplan is %s%%, more than one point from the 54%% of the start" $start_figure]
  if {$listed_figure eq $start_figure} {
    puts "MISS $message, listed in signoff/pending as $listed_key"
  } elseif {$listed_figure ne ""} {
    fail "$message; signoff/pending lists $listed_key at $listed_figure%"
  } else {
    fail $message
  }
} elseif {$listed_figure ne ""} {
  fail "utilization at the floorplan is $start_figure%, within one point of 54%, but signoff/pending still lists $listed_key"
}
odb::dbDatabase_destroy $start_database

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0}]

set used 0.0
set logic_cells 0
set fast_cells 0
foreach inst [$block getInsts] {
  set used [expr {$used + [area_of $inst]}]
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    incr logic_cells
    if {[string match *_SL [$master getName]]} {
      incr fast_cells
    }
  }
}
set fast_share [expr {100.0 * $fast_cells / $logic_cells}]
if {$fast_share > 35.0} {
  fail [format "%.1f%% of the cells are SLVT, above 35%%" $fast_share]
}
puts [format "utilization: %.1f%% at the floorplan, %.1f%% placed, core %.2f x %.2f um, %.1f%% SLVT" \
  $start_utilization [expr {100.0 * $used / [core_area $block]}] \
  [expr {double([$core dx]) / $micron}] [expr {double([$core dy]) / $micron}] $fast_share]

# routing layers
set tech [[ord::get_db] getTech]
set top_routing [[$tech findLayer M6] getRoutingLevel]
foreach variable {MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set layer [$tech findLayer $::env($variable)]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_routing} {
    fail "$variable is $::env($variable), outside M1 to M6"
  }
}
if {$::env(MAX_ROUTING_LAYER) ne "M6"} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M6"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_routing} {
        fail "supply net [$net getName] has a shape on [$layer getName]"
        break
      }
    }
  }
}

# pins
set groups {scan_* ring_in_* ring_out_* cmd_* clk rst_n ring_clk ring_rst_n credit_* res_* bist_*}
set interfaces {scan ring ring command clocks clocks clocks clocks credit result bist}
set order {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin $boxes {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
    if {![llength $boxes]} {
      fail "supply pin $name has no shape"
    }
    continue
  }
  if {![llength $boxes]} {
    fail "pin $name is not placed"
    continue
  }
  set box [lindex [[lindex $boxes 0] getBoxes] 0]
  if {[[$box getTechLayer] getName] ne "M5"} {
    fail "pin $name is on [[$box getTechLayer] getName], not M5"
  }
  if {[$box yMin] != [$die yMin]} {
    fail "pin $name is not on the south edge"
  }
  set interface ""
  foreach pattern $groups group $interfaces {
    if {[string match $pattern $name]} {
      set interface $group
      break
    }
  }
  if {$interface eq ""} {
    fail "pin $name belongs to no interface"
  }
  lappend order [list [$box xMin] $interface]
}
set seen {}
set previous ""
foreach item [lsort -integer -index 0 $order] {
  set interface [lindex $item 1]
  if {$interface ne $previous} {
    if {$interface in $seen} {
      fail "the $interface pins are split into more than one group"
    }
    lappend seen $interface
    set previous $interface
  }
}
puts "pins: [llength $order] on the south edge, west to east: $seen"

# macros
set grid [$tech getManufacturingGrid]
set stacks {west {} east {}}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {$y % round(0.048 * $micron)} {
    fail "macro $name puts its M4 pins off the track grid"
  }
  set side [expr {([$box xMin] + [$box xMax]) / 2.0 < $core_middle ? "west" : "east"}]
  set expected [dict get {west MY east R0} $side]
  if {[$inst getOrient] ne $expected} {
    fail "macro $name on the $side edge is [$inst getOrient], not $expected"
  }
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set pin_x [expr {$pin_x + ([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0}]
      incr pins
    }
  }
  set pins_east [expr {$pin_x / $pins > ([$box xMin] + [$box xMax]) / 2.0}]
  if {$pins_east != ($side eq "west")} {
    fail "macro $name faces its pins away from the central column"
  }
  set flush [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  if {$flush != 0} {
    fail "macro $name stands [expr {double($flush) / $micron}] um off the $side core edge"
  }
  dict lappend stacks $side [list [$box yMax] [[$inst getMaster] getName]]
}
foreach side {west east} {
  set masters {}
  foreach item [lsort -integer -decreasing -index 0 [dict get $stacks $side]] {
    lappend masters [lindex $item 1]
  }
  set planned {fakeram_256x128 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64}
  if {$masters ne $planned} {
    fail "the $side stack runs $masters from north to south"
  }
}
puts "macros: west and east stacks checked"

# scan
set registers [scan_registers]
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

proc buffer_output {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq "" || ![get_property $cell is_buffer]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}

# SI pins and output ports reached from a net through buffers
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match "$::env(SCAN_OUT_PORT)\\\[*" [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } else {
        set next [buffer_output [$iterm getInst]]
        if {$next ne ""} {
          lappend nets $next
        }
      }
    }
  }
  return $found
}

proc reaches_enable {iterm enable_net} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {$net eq $enable_net} {
      return 1
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || [buffer_output $driver] eq ""} {
      return 0
    }
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} {
        set net [$candidate getNet]
      }
    }
  }
  return 0
}

foreach {port index} $::env(SCAN_CHAINS) {
  set members {}
  foreach inst [dict get $registers $port] {
    if {[$inst findITerm SI] eq "NULL"} {
      fail "register [$inst getName] on $port is not a scan flop"
      continue
    }
    if {![reaches_enable [$inst findITerm SE] $enable_net]} {
      fail "scan flop [$inst getName] has SE off $::env(SCAN_ENABLE_PORT)"
    }
    dict set members [$inst getName] 1
  }

  set net [[$block findBTerm "$::env(SCAN_IN_PORT)\[$index\]"] getNet]
  set length 0
  set done 0
  while {!$done} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $index forks or stops after $length flops ([llength $loads] next stages)"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] ne "$::env(SCAN_OUT_PORT)\[$index\]"} {
        fail "chain $index ends on [$load getName]"
      }
      set done 1
      continue
    }
    set inst [$load getInst]
    if {![dict exists $members [$inst getName]]} {
      fail "chain $index on $port passes [$inst getName] of another domain"
      break
    }
    dict unset members [$inst getName]
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {[dict size $members]} {
    fail "chain $index misses [dict size $members] flops of $port, such as [lindex [dict keys $members] 0]"
  }
  puts "scan: chain $index on $port, $length flops"
}
foreach port [dict keys $registers] {
  if {$port ni $::env(SCAN_CHAINS)} {
    fail "[llength [dict get $registers $port]] registers on '$port' belong to no chain"
  }
}

if {[llength $failures]} {
  puts "check_lane_floorplan: [llength $failures] failures"
  exit 1
}
if {$listed_figure ne ""} {
  puts "check_lane_floorplan: pass, with the miss listed as $listed_key"
} else {
  puts "check_lane_floorplan: pass"
}
