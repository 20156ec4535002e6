# The lanes' clock pins get a trunk of their own, outside the tree builder.
#
# Left on the clock nets, the lane pins became the sinks of a macro tree
# whose buffers the builder could not put over the lanes, so that one net ran
# 290 um over lane 4 and another 200 um along the strip to three lanes; the
# pins were reached at 221 to 564 ps (fast corner, estimated) against a median
# of 421 ps at the top's registers, each lane then adds 101 to 145 ps of its
# own, and the repair put 7,517 hold buffers in front of the lanes' inputs
# (run top-place-6).
#
# So the pins are taken off their clock nets before the tree is built, and
# after it each clock gets a trunk from the tree's root buffer: down the hub's
# east side to the strip and along it under lanes 3 to 7, and up to the
# channel and along it under lanes 0 to 2, a buffer every 100 um at most, with
# a driver beside each lane pin. Each lane's feed is then padded with buffers
# until the pin's arrival, at the slow corner, lies the lane's own insertion
# before the median arrival at the top's registers that drive or sample that
# lane, so that the lane's registers land with them. The offset sits inside
# the window that the lane's views allow: the lane's hold times (up to 118 ps
# at the slow corner, 88 ps at the fast) bound the pin from above, its
# clock-to-output times (322 ps slow, 190 ps fast) from below.
#
# With one offset of 160 ps for both clocks, the lane pins of top-route-9
# came 24 to 94 ps too early on clk, whose lane insertion is 184 to 254 ps,
# and 85 ps too late on ring_clk, whose insertion is 67 to 77 ps (run
# top-cts-1). The ring's registers far from the ring_clk tree's centre, such
# as its return registers 450 um away beside lane 7, hung on a long branch of
# the tree 200 ps after its median; they are fed from the nearest lane's
# ring_clk feed instead, as the clk registers outside the hub are.

source [file join [file dirname [info script]] route_registers.tcl]

namespace eval lane_clock {
  variable clocks {clk ring_clk}
  variable trunk_master BUFx12_ASAP7_75t_L
  variable driver_master BUFx12_ASAP7_75t_L
  variable pad_master BUFx4_ASAP7_75t_L
  # slow corner, in ps: the pin this much before its registers' median,
  # within the lane's own insertion from its views (clk 204 to 303 ps,
  # ring_clk 67 to 77 ps at the slow corner). The lane of 12ce7a9 clocks
  # its registers 25 to 47 ps later than the lane before it (284 to 353
  # against 259 to 306 ps, lane-route-6), and with the clk offset kept at
  # 200 ps the hierarchy's skew read 133.0 ps and flat setup -33.5 ps (run
  # top-route-12), so the offset moved up by the lane's latest shift.
  variable offset {clk 245.0 ring_clk 75.0}
  # a ring_clk register farther than this from the median position of the
  # ring_clk registers, in um, is fed from the nearest lane's ring_clk feed
  variable ring_reach 100.0
  variable tolerance 10.0
  # one trunk buffer a lane pitch (73.9 um): at 60 um, lane 7's pin came
  # 109 ps after its target at the slow corner
  variable spacing 100.0
  variable leaf_master BUFx8_ASAP7_75t_L
  variable tree_pad_master BUFx12_ASAP7_75t_L
  # sinks a leaf buffer drives at most
  variable leaf_size 16
  variable detached {}
  # clock -> lane index -> registers taken off the clock's net for the feed
  # at that lane
  variable route_sinks {}
  # the report's key of a clock's register feeds
  variable feed_keys {clk route ring_clk ring_route}
  variable report {}

  proc um {value} {
    return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
  }

  proc to_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  }

  proc lanes {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock] && [regexp {^u_lane_(\d+)$} [$inst getName] -> index]} {
        dict set found $index $inst
      }
    }
    if {[lsort -integer [dict keys $found]] ne {0 1 2 3 4 5 6 7}} {
      utl::error FLW 561 "lane clock: expected lanes u_lane_0 to u_lane_7, found [lsort [dict keys $found]]"
    }
    return $found
  }

  # before the tree: take the lane pins off their clock nets
  proc detach {} {
    variable clocks
    variable detached
    set detached {}
    dict for {index inst} [lanes] {
      foreach clock $clocks {
        set iterm [$inst findITerm $clock]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          utl::error FLW 562 "lane clock: [$inst getName]/$clock is not connected"
        }
        set net [$iterm getNet]
        if {[$net getName] ne $clock} {
          utl::error FLW 533 "lane clock: [$inst getName]/$clock is on [$net getName], not on $clock"
        }
        $iterm disconnect
        lappend detached [list $index $clock]
      }
    }
    utl::info FLW 534 "lane clock: [llength $detached] lane clock pins taken off their nets"
    detach_route_registers
    detach_ring_registers
  }

  proc add_route_sink {clock index inst} {
    variable route_sinks
    set insts {}
    if {[dict exists $route_sinks $clock $index]} {
      set insts [dict get $route_sinks $clock $index]
    }
    lappend insts $inst
    dict set route_sinks $clock $index $insts
  }

  # before the tree: take the ring_clk registers far from the others off the
  # ring_clk net; each joins the feed of the lane whose ring_clk pin is
  # nearest to it
  proc detach_ring_registers {} {
    variable ring_reach
    set block [ord::get_db_block]
    set net [$block findNet ring_clk]
    if {$net eq "NULL"} {
      utl::error FLW 567 "lane clock: no ring_clk net"
    }
    set pins {}
    dict for {index inst} [lanes] {
      set box [[$inst findITerm ring_clk] getBBox]
      lappend pins [list $index [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lappend sinks [list $iterm {*}[center $inst]]
    }
    if {![llength $sinks]} {
      utl::error FLW 567 "lane clock: no registers on the ring_clk net"
    }
    set mx [median [lmap sink $sinks {lindex $sink 1}]]
    set my [median [lmap sink $sinks {lindex $sink 2}]]
    set counts {}
    foreach sink $sinks {
      lassign $sink iterm x y
      if {abs($x - $mx) + abs($y - $my) <= $ring_reach} {
        continue
      }
      set index ""
      set best 0
      foreach pin $pins {
        lassign $pin candidate px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$index eq "" || $distance < $best} {
          set index $candidate
          set best $distance
        }
      }
      $iterm disconnect
      add_route_sink ring_clk $index [$iterm getInst]
      dict incr counts $index
    }
    set taken 0
    set parts {}
    foreach index [lsort -integer [dict keys $counts]] {
      incr taken [dict get $counts $index]
      lappend parts "[dict get $counts $index] for u_lane_$index"
    }
    utl::info FLW 566 [format "lane clock: %d of %d ring_clk registers farther than %.0f um from (%.1f, %.1f) taken off the ring_clk net for the lane feeds (%s)" \
      $taken [llength $sinks] $ring_reach $mx $my [join $parts ", "]]
  }

  # before the tree: take the clock pins of the route registers, and of any
  # other clk register outside the hub, off the clk net. The hub is the
  # corner west of the south lanes and below their top edge; a register
  # outside it is fed from the nearest lane on its side of the channel.
  proc detach_route_registers {} {
    variable route_sinks
    set route_sinks {}
    set block [ord::get_db_block]
    set half [expr {[[$block getDieArea] yMax] / 2}]
    set index_of {}
    set hub_x {}
    set hub_y {}
    set taps {south {} north {}}
    dict for {index inst} [lanes] {
      dict set index_of [$inst getName] $index
      set box [$inst getBBox]
      set side [expr {[$box yMin] < $half ? "south" : "north"}]
      dict lappend taps $side [list $index [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {$side eq "south"} {
        lappend hub_x [$box xMin]
        lappend hub_y [$box yMax]
      }
    }
    set hub_x [tcl::mathfunc::min {*}$hub_x]
    set hub_y [tcl::mathfunc::max {*}$hub_y]
    set routes [route_registers $block]
    set net [$block findNet clk]
    if {$net eq "NULL"} {
      utl::error FLW 550 "lane clock: no clk net"
    }
    set taken 0
    set outside 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      if {[dict exists $routes [$inst getName]]} {
        set index [dict get $index_of [[lindex [dict get $routes [$inst getName]] 0] getName]]
      } else {
        set box [$inst getBBox]
        if {[$box xMin] < $hub_x && [$box yMin] < $hub_y} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set side [expr {[$box yMin] < $hub_y ? "south" : "north"}]
        set index ""
        set best 0
        foreach tap [dict get $taps $side] {
          lassign $tap candidate tap_x
          if {$index eq "" || abs($tap_x - $x) < $best} {
            set index $candidate
            set best [expr {abs($tap_x - $x)}]
          }
        }
        incr outside
      }
      $iterm disconnect
      add_route_sink clk $index $inst
      incr taken
    }
    if {!$taken} {
      utl::error FLW 545 "lane clock: no route registers found on the clk net"
    }
    utl::info FLW 546 "lane clock: $taken registers taken off the clk net for the lane feeds, $outside of them outside the hub and not route registers"
  }

  # the tree builder's root buffer of a clock: the first buffer named
  # clkbuf_* on the way from the port
  proc root_buffer {clock} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $clock] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
      set next ""
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match clkbuf_* [$inst getName]]} {
          return $inst
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
          set next [[$inst findITerm Y] getNet]
        }
      }
      if {$next eq "" || $next eq "NULL"} {
        break
      }
      set net $next
    }
    utl::error FLW 535 "lane clock: no root buffer found below the port $clock"
  }

  proc center {inst} {
    set box [$inst getBBox]
    return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }

  proc add_buffer {master_name name input_net x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 536 "lane clock: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    set width [$master getWidth]
    set height [$master getHeight]
    $inst setLocation [expr {[um $x] - $width / 2}] [expr {[um $y] - $height / 2}]
    $inst setPlacementStatus PLACED
    return $inst
  }

  proc output_net {inst} {
    return [[$inst findITerm Y] getNet]
  }

  # points from (x0, y0) to (x1, y1) on a straight line, no two more than
  # the spacing apart, the start left out and the end kept
  proc steps {x0 y0 x1 y1} {
    variable spacing
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $spacing)))}]
    set points {}
    for {set i 1} {$i <= $count} {incr i} {
      lappend points [list [expr {$x0 + ($x1 - $x0) * $i / double($count)}] [expr {$y0 + ($y1 - $y0) * $i / double($count)}]]
    }
    return $points
  }

  # a chain of trunk buffers through the points; the net at the end
  proc chain {clock input_net points counter_name} {
    variable trunk_master
    upvar $counter_name counter
    set net $input_net
    foreach point $points {
      lassign $point x y
      set inst [add_buffer $trunk_master lane_clock_${clock}_trunk_$counter $net $x $y]
      incr counter
      set net [output_net $inst]
    }
    return $net
  }

  # after the tree: trunks, drivers and padding
  proc build {} {
    variable clocks
    variable driver_master
    variable detached
    variable report
    if {![llength $detached]} {
      utl::error FLW 537 "lane clock: no lane pins were taken off before the tree"
    }
    set block [ord::get_db_block]
    set half [to_um [expr {[[$block getDieArea] yMax] / 2}]]
    set lane_insts [lanes]
    set report {}
    foreach clock $clocks {
      set root [root_buffer $clock]
      set root_net [output_net $root]
      # the tree's own loads on the root net, before the trunk joins it
      set children {}
      foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend children $iterm
        }
      }
      dict set report tree $clock [dict create root $root children $children pads 0]
      lassign [center $root] rx ry
      # the x offset keeps the two clocks' trunks apart
      set shift [expr {$clock eq "clk" ? 0.0 : 1.5}]
      set counter 0
      set groups {south {} north {}}
      dict for {index inst} $lane_insts {
        set pin [$inst findITerm $clock]
        set box [$pin getBBox]
        set px [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set py [to_um [$box yMin]]
        set side [expr {$py < $half ? "south" : "north"}]
        dict lappend groups $side [list $index $px $py]
      }
      foreach side {south north} {
        set members [dict get $groups $side]
        if {![llength $members]} {
          continue
        }
        set pin_y [lindex $members 0 2]
        set trunk_y [expr {$side eq "south" ? 6.0 : $pin_y - 8.0}]
        set x0 [expr {$rx + $shift}]
        set corner [chain $clock $root_net [steps $x0 $ry $x0 $trunk_y] counter]
        foreach direction {east west} {
          set row {}
          foreach member $members {
            lassign $member index px py
            if {($direction eq "east") == ($px >= $x0)} {
              lappend row [list [expr {abs($px - $x0)}] $index $px $py]
            }
          }
          set net $corner
          set x $x0
          foreach member [lsort -real -index 0 $row] {
            lassign $member distance index px py
            set net [chain $clock $net [steps $x $trunk_y $px $trunk_y] counter]
            set x $px
            set driver [add_buffer $driver_master lane_clock_${clock}_drive_$index $net $px [expr {$py - 2.5}]]
            [[dict get $lane_insts $index] findITerm $clock] connect [output_net $driver]
            dict set report $clock $index [dict create driver $driver pads 0]
            route_feed $clock $index $net $px
          }
        }
      }
      utl::info FLW 538 "lane clock: $clock trunk of $counter buffers from [$root getName] at ([format %.1f $rx], [format %.1f $ry])"
    }
    set detached {}
    delay_trees
    balance
  }

  # pads between a clock's root buffer and the tree's own loads
  proc add_tree_pads {clock count} {
    variable tree_pad_master
    variable report
    set entry [dict get $report tree $clock]
    set children [dict get $entry children]
    set net [[lindex $children 0] getNet]
    lassign [center [dict get $entry root]] x y
    set done [dict get $entry pads]
    for {set i 0} {$i < $count} {incr i} {
      set number [expr {$done + $i}]
      foreach iterm $children {
        $iterm disconnect
      }
      set pad [add_buffer $tree_pad_master lane_clock_${clock}_tree_pad_$number $net \
        [expr {$x + 1.5 + 0.9 * ($number % 4)}] [expr {$y + 0.54 * (1 + $number / 4)}]]
      set net [output_net $pad]
      foreach iterm $children {
        $iterm connect $net
      }
    }
    dict set report tree $clock pads [expr {$done + $count}]
  }

  # The trunk reaches the far lanes later than the tree reaches the hub, and
  # pads can only make a feed later. So each clock's tree is delayed, with
  # pads behind its root buffer, until no lane feed is late for its target
  # before padding: the route feeds aim at the tree's median, the lane pins
  # the offset before it.
  proc delay_trees {} {
    variable clocks
    variable offset
    variable tolerance
    variable route_sinks
    variable report
    set_propagated_clock [all_clocks]
    set pad_delay 25.0
    for {set round 1} {$round <= 4} {incr round} {
      estimate_parasitics -placement
      set moved 0
      foreach clock $clocks {
        set hub [median_arrival [tree_pins $clock]]
        set late -1e9
        foreach index {0 1 2 3 4 5 6 7} {
          set late [expr {max($late, [arrival u_lane_$index/$clock] - ($hub - [dict get $offset $clock]))}]
          if {[dict exists $route_sinks $clock $index]} {
            set late [expr {max($late, [median_arrival [route_pins $clock $index]] - $hub)}]
          }
        }
        dict set report tree $clock late $late
        if {$round > 1 && [dict exists $report tree $clock before]} {
          set gained [expr {[dict get $report tree $clock before] - $late}]
          set count [dict get $report tree $clock count]
          if {$count > 0 && $gained > 0} {
            set pad_delay [expr {$gained / $count}]
          }
        }
        set count [expr {$late > 0 ? int(ceil($late / $pad_delay)) : 0}]
        utl::info FLW 565 [format "lane clock: %s tree median %.1f, latest feed %.1f ps late, %d tree pads added" \
          $clock $hub $late $count]
        dict set report tree $clock before $late
        dict set report tree $clock count $count
        if {$count > 0} {
          add_tree_pads $clock $count
          incr moved $count
        }
      }
      if {!$moved} {
        break
      }
    }
  }

  # a lane's route registers fed from the trunk net at that lane: a route
  # driver, then a leaf buffer for each run of neighbours along x
  proc route_feed {clock index net px} {
    variable route_sinks
    variable driver_master
    variable leaf_master
    variable leaf_size
    variable feed_keys
    variable report
    if {![dict exists $route_sinks $clock $index]} {
      return
    }
    set key [dict get $feed_keys $clock]
    set sinks {}
    set sum_y 0.0
    foreach inst [dict get $route_sinks $clock $index] {
      lassign [center $inst] x y
      lappend sinks [list $x $y $inst]
      set sum_y [expr {$sum_y + $y}]
    }
    set mean_y [expr {$sum_y / [llength $sinks]}]
    set driver [add_buffer $driver_master lane_clock_${key}_drive_$index $net $px $mean_y]
    set sorted [lsort -real -index 0 $sinks]
    set groups [expr {int(ceil([llength $sorted] / double($leaf_size)))}]
    set size [expr {int(ceil([llength $sorted] / double($groups)))}]
    for {set g 0} {$g < $groups} {incr g} {
      set members [lrange $sorted [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
      set sx 0.0
      set sy 0.0
      foreach member $members {
        set sx [expr {$sx + [lindex $member 0]}]
        set sy [expr {$sy + [lindex $member 1]}]
      }
      set count [llength $members]
      set leaf [add_buffer $leaf_master lane_clock_${key}_leaf_${index}_$g [output_net $driver] \
        [expr {$sx / $count}] [expr {$sy / $count}]]
      foreach member $members {
        set inst [lindex $member 2]
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect [output_net $leaf]
          }
        }
      }
    }
    dict set report $key $index [dict create driver $driver pads 0 leaves $groups]
  }

  # registers behind a lane pin through at most four one-input cells
  # (repair buffers and the inverter behind a scan flip-flop's QN), read from
  # the database: the timer's get_fanin crashed at this point of the flow
  proc registers_behind {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || $depth > 4} {
      return {}
    }
    set toward_lane [$iterm isInputSignal]
    set found {}
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$other eq $iterm || [[$inst getMaster] isBlock]} {
        continue
      }
      if {$toward_lane ? ![$other isOutputSignal] : ![$other isInputSignal]} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        lappend found $inst
      } elseif {[one_input $inst]} {
        foreach next [$inst getITerms] {
          if {[$next getSigType] eq "SIGNAL" && [$next isInputSignal] == $toward_lane} {
            lappend found {*}[registers_behind $next [expr {$depth + 1}]]
          }
        }
      }
    }
    return $found
  }

  # the registers beside each lane, by clock: those that drive or sample
  # the lane's pins
  proc lane_registers {} {
    variable clocks
    set beside {}
    dict for {index inst} [lanes] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {clk ring_clk scan_en}} {
          continue
        }
        foreach register [registers_behind $iterm 0] {
          dict set beside $index [string map {\\ {}} [$register getName]] 1
        }
      }
    }
    set registers {}
    foreach clock $clocks {
      set clock_pins {}
      foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]] {
        dict set clock_pins [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] [get_full_name $pin]
      }
      foreach index {0 1 2 3 4 5 6 7} {
        set pins {}
        if {[dict exists $beside $index]} {
          foreach name [dict keys [dict get $beside $index]] {
            if {[dict exists $clock_pins $name]} {
              lappend pins [dict get $clock_pins $name]
            }
          }
        }
        if {![llength $pins]} {
          utl::warn FLW 539 "lane clock: no $clock registers beside u_lane_$index, so the median of all the top's $clock registers serves"
          dict for {name pin} $clock_pins {
            if {![string match u_lane_* $name]} {
              lappend pins $pin
            }
          }
        }
        utl::info FLW 543 "lane clock: [llength $pins] $clock registers beside u_lane_$index"
        dict set registers $clock $index $pins
      }
    }
    return $registers
  }

  proc arrival {name} {
    return [get_property [get_pins $name] arrival_max_rise]
  }

  proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
  }

  # the clock pins of a clock's registers, by unescaped instance name
  proc register_pins {clock} {
    set clock_pins {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]] {
      dict set clock_pins [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] [get_full_name $pin]
    }
    return $clock_pins
  }

  # the clock pins of a lane's register feed of a clock
  proc route_pins {clock index} {
    variable route_sinks
    set clock_pins [register_pins $clock]
    set pins {}
    foreach inst [dict get $route_sinks $clock $index] {
      set name [string map {\\ {}} [$inst getName]]
      if {![dict exists $clock_pins $name]} {
        utl::error FLW 549 "lane clock: register $name is not clocked by $clock after its feed"
      }
      lappend pins [dict get $clock_pins $name]
    }
    return $pins
  }

  # the clock pins of the registers that the tree builder's tree reaches
  proc tree_pins {clock} {
    variable route_sinks
    set routed {}
    if {[dict exists $route_sinks $clock]} {
      dict for {index insts} [dict get $route_sinks $clock] {
        foreach inst $insts {
          dict set routed [string map {\\ {}} [$inst getName]] 1
        }
      }
    }
    set pins {}
    dict for {name pin} [register_pins $clock] {
      if {![dict exists $routed $name] && ![string match u_lane_* $name]} {
        lappend pins $pin
      }
    }
    return $pins
  }

  proc median_arrival {pins} {
    return [median [lmap pin $pins {arrival $pin}]]
  }

  # pads in front of a lane's driver, placed beside it
  proc add_pads {clock index count} {
    variable pad_master
    variable report
    set driver [dict get $report $clock $index driver]
    set input [$driver findITerm A]
    set net [$input getNet]
    lassign [center $driver] x y
    set done [dict get $report $clock $index pads]
    for {set i 0} {$i < $count} {incr i} {
      set number [expr {$done + $i}]
      $input disconnect
      set pad [add_buffer $pad_master lane_clock_${clock}_pad_${index}_$number $net \
        [expr {$x - 1.0 - 0.6 * ($number % 6)}] [expr {$y - 0.54 * ($number / 6)}]]
      set net [output_net $pad]
      $input connect $net
    }
    dict set report $clock $index pads [expr {$done + $count}]
  }

  # the last pad in front of a lane's driver taken out again
  proc remove_pad {clock index} {
    variable report
    set driver [dict get $report $clock $index driver]
    set input [$driver findITerm A]
    set net [$input getNet]
    set pad ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pad [$iterm getInst]
      }
    }
    if {$pad eq "" || ![string match lane_clock_${clock}_pad_* [$pad getName]]} {
      utl::error FLW 544 "lane clock: no pad in front of [$driver getName]"
    }
    set feed [[$pad findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    $input connect $feed
    dict set report $clock $index pads [expr {[dict get $report $clock $index pads] - 1}]
  }

  # Pads are added or taken out, feed by feed, until each lies within the
  # tolerance of its target; a pad's delay is measured after each round.
  # A clock's register feeds aim at the median of its registers left on the
  # tree, the lane pins at the median of the registers beside them less the
  # clock's offset.
  proc balance {} {
    variable clocks
    variable offset
    variable tolerance
    variable report
    variable route_sinks
    variable feed_keys
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set registers [lane_registers]
    set route_pins {}
    set tree_pins {}
    set feeds {}
    foreach clock $clocks {
      set key [dict get $feed_keys $clock]
      set routed 0
      if {[dict exists $route_sinks $clock]} {
        foreach index [lsort -integer [dict keys [dict get $route_sinks $clock]]] {
          dict set route_pins $key $index [route_pins $clock $index]
          incr routed [llength [dict get $route_sinks $clock $index]]
          lappend feeds [list $key $index $clock]
        }
      }
      dict set tree_pins $clock [tree_pins $clock]
      if {$routed && ![llength [dict get $tree_pins $clock]]} {
        utl::error FLW 547 "lane clock: no $clock registers left on the tree"
      }
      utl::info FLW 548 "lane clock: [llength [dict get $tree_pins $clock]] $clock registers on the tree, $routed on lane feeds"
    }
    foreach clock $clocks {
      foreach index {0 1 2 3 4 5 6 7} {
        lappend feeds [list $clock $index $clock]
      }
    }
    set pad_delay 20.0
    for {set round 1} {$round <= 6} {incr round} {
      set changed 0
      set moves {}
      set tree {}
      foreach clock $clocks {
        dict set tree $clock [median_arrival [dict get $tree_pins $clock]]
      }
      foreach feed $feeds {
        lassign $feed key index clock
        if {$key ne $clock} {
          set registers_now [dict get $tree $clock]
          set target $registers_now
          set now [median_arrival [dict get $route_pins $key $index]]
        } else {
          set registers_now [median_arrival [dict get $registers $key $index]]
          set target [expr {$registers_now - [dict get $offset $clock]}]
          set now [arrival u_lane_$index/$key]
        }
        dict set report $key $index registers $registers_now
        dict set report $key $index target $target
        set count [expr {int(floor(($target - $now) / $pad_delay + 0.5))}]
        if {$target - $now > $tolerance && $count > 0} {
          add_pads $key $index $count
        } elseif {$now - $target > $tolerance && $count < 0} {
          set count [expr {max($count, -[dict get $report $key $index pads])}]
          for {set i 0} {$i < -$count} {incr i} {
            remove_pad $key $index
          }
        } else {
          set count 0
        }
        if {$count != 0} {
          dict set moves $feed [list $now $count]
          incr changed [expr {abs($count)}]
        }
      }
      utl::info FLW 540 "lane clock: round $round moved $changed pads, [format %.1f $pad_delay] ps a pad assumed"
      if {!$changed} {
        break
      }
      estimate_parasitics -placement
      set gained 0.0
      set moved 0
      dict for {feed entry} $moves {
        lassign $feed key index clock
        lassign $entry now count
        if {$key ne $clock} {
          set after [median_arrival [dict get $route_pins $key $index]]
        } else {
          set after [arrival u_lane_$index/$key]
        }
        set gained [expr {$gained + ($after - $now) * ($count > 0 ? 1 : -1)}]
        incr moved [expr {abs($count)}]
      }
      if {$gained > 0} {
        set pad_delay [expr {$gained / $moved}]
      }
    }
    foreach feed $feeds {
      lassign $feed key index clock
      if {$key ne $clock} {
        set now [median_arrival [dict get $route_pins $key $index]]
        set values [lsort -real [lmap pin [dict get $route_pins $key $index] {arrival $pin}]]
        set spread [format " registers %.1f to %.1f leaves %d" [lindex $values 0] \
          [lindex $values end] [dict get $report $key $index leaves]]
      } else {
        set now [arrival u_lane_$index/$key]
        set spread ""
      }
      dict set report $key $index arrival $now
      set entry [dict get $report $key $index]
      utl::info FLW 563 [format "lane clock: %s u_lane_%d registers %.1f target %.1f now %.1f pads %d%s" \
        $key $index [dict get $entry registers] [dict get $entry target] $now [dict get $entry pads] $spread]
      if {abs($now - [dict get $entry target]) > 2 * $tolerance} {
        utl::warn FLW 564 [format "lane clock: %s u_lane_%d %.1f ps from its target" $key $index \
          [expr {$now - [dict get $entry target]}]]
      }
    }
  }
}
