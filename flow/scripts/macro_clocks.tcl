# SRAM clock pins are taken off the clock net before the tree is built and
# hung on the register tree after it. Left on, the tree builder gives the
# macros a tree of their own, clocked well apart from the flip-flops that
# read and write them.

proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      lappend pins $iterm
    }
  }
  return $pins
}

proc disconnect_macro_clocks {} {
  set ::macro_clock_list {}
  foreach iterm [macro_clock_pins] {
    set net [$iterm getNet]
    lappend ::macro_clock_list [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
  puts "macro clocks: [llength $::macro_clock_list] pins taken off their clock nets"
}

# tree nets below a root, each with its driver's output pin
proc tree_nets {root_name} {
  set block [ord::get_db_block]
  set nets {}
  set queue [list [$block findNet $root_name]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $name]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# the nets from a register leaf up to the root buffer's output, leaf first;
# the port's own net is left out, since the flow's SDC gives the clock port
# no driver and would make any load on it look free
proc tree_ancestry {net} {
  set chain {}
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    lappend chain $net
    set net $next
  }
  return $chain
}

proc nearest_leaf {root_name x y} {
  set block [ord::get_db_block]
  set best ""
  foreach net [tree_nets $root_name] {
    set registers 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers == 0 || $driver eq ""} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# the feed from the chain that brings the pin nearest the target, each
# measured in turn; the input is left disconnected for the caller
proc best_feed {input chain pin target} {
  set best ""
  foreach feed $chain {
    $input disconnect
    $input connect $feed
    estimate_parasitics -placement
    set arrival [pin_arrival $pin]
    set error [expr {abs($arrival - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $feed
      set best_error $error
      set best_arrival $arrival
    }
  }
  $input disconnect
  return [list $best $best_error $best_arrival]
}

# Each SRAM gets a leaf buffer of its own beside its clock pin. The buffer
# is fed from one net on the way from the nearest register leaf up to the
# root, the one that brings the SRAM's clock nearest a target a little past
# the registers' latest arrival, each tried in turn and measured. Routing
# moves the two apart: the registers' arrivals at SS came out about 65 ps
# later than this estimate, and the SRAM pins, each on a one-pin leaf, only
# -10 to +30 ps (run lane-route-1). Aimed at the registers' mean, the SRAMs
# ended at the early end of the routed spread and set the lane's skew. The banks' clock pins lie up to
# 130 um north of the nearest register leaf, so they take nets nearer the
# root; the register files beside their registers take the leaf's parent.
proc reconnect_macro_clocks {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]

  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set targets {}
  foreach entry $::macro_clock_list {
    set root_name [lindex $entry 2]
    if {[dict exists $targets $root_name]} {
      continue
    }
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $root_name] -clock_pins -edge_triggered] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set targets $root_name [expr {[tcl::mathfunc::max {*}$arrivals] + $::env(MACRO_CLOCK_OFFSET_PS)}]
    puts [format "macro clocks: %s registers' mean arrival %.1f ps, latest %.1f ps over %d registers" \
      $root_name $mean [dict get $targets $root_name] [llength $arrivals]]
  }

  set chosen {}
  foreach entry $::macro_clock_list {
    lassign $entry inst_name pin_name root_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    if {[dict exists $chosen $inst_name]} {
      $iterm connect [[[lindex [dict get $chosen $inst_name] 0] findITerm Y] getNet]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set chain [tree_ancestry [nearest_leaf $root_name $x $y]]
    set index [dict size $chosen]
    set buffer [odb::dbInst_create $block $master "clkbuf_macro_${index}_$root_name"]
    set net [odb::dbNet_create $block "clknet_macro_${index}_$root_name"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $chain 0]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    dict set chosen $inst_name [list $buffer $root_name $chain "$inst_name/$pin_name"]
  }
  global_connect

  # each SRAM in turn, the others as chosen so far
  set relay_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_RELAY)]
  set relays 0
  dict for {inst_name entry} $chosen {
    lassign $entry buffer root_name chain pin
    set target [dict get $targets $root_name]
    lassign [best_feed [$buffer findITerm A] $chain $pin $target] best best_error arrival
    [$buffer findITerm A] connect $best

    # A bank whose clock is still late even from the root buffer's net is
    # too far for one buffer, and one that is early from every net needs a
    # stage more: a relay halfway along the feed does both.
    if {$best_error <= $::env(MACRO_CLOCK_TOLERANCE_PS)} {
      continue
    }
    incr relays
    set relay [odb::dbInst_create $block $relay_master "clkbuf_relay_${relays}_$root_name"]
    set relay_net [odb::dbNet_create $block "clknet_relay_${relays}_$root_name"]
    $relay_net setSigType CLOCK
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $relay_net
    [$relay findITerm Y] connect $relay_net
    lassign [$buffer getLocation] bx by
    foreach iterm [$best getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] dx dy
      }
    }
    $relay setLocation [expr {($bx + $dx) / 2}] [expr {($by + $dy) / 2}]
    $relay setPlacementStatus PLACED
    global_connect
    lassign [best_feed [$relay findITerm A] $chain $pin $target] relay_best relay_error
    if {$relay_error < $best_error} {
      [$relay findITerm A] connect $relay_best
    } else {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $best
      odb::dbInst_destroy $relay
      odb::dbNet_destroy $relay_net
    }
  }

  # A later choice loads nets that an earlier one was measured on, so the
  # SRAMs still outside the tolerance choose once more.
  dict for {inst_name entry} $chosen {
    lassign $entry buffer root_name chain pin
    set target [dict get $targets $root_name]
    estimate_parasitics -placement
    if {abs([pin_arrival $pin] - $target) <= $::env(MACRO_CLOCK_TOLERANCE_PS)} {
      continue
    }
    set input [$buffer findITerm A]
    set feed [$input getNet]
    if {[string match clknet_relay_* [$feed getName]]} {
      foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} {
          set input [[$iterm getInst] findITerm A]
        }
      }
    }
    $input connect [lindex [best_feed $input $chain $pin $target] 0]
  }

  estimate_parasitics -placement
  dict for {inst_name entry} $chosen {
    lassign $entry buffer root_name chain pin
    puts [format "macro clocks: %s at %.1f ps against %.1f, from %s" $pin [pin_arrival $pin] \
      [dict get $targets $root_name] [[[$buffer findITerm A] getNet] getName]]
  }
}
