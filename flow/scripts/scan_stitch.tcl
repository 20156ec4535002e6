# stitch one chain per scanned clock domain by location
# The chain runs north up the west half and back south down the east half,
# snaking across bands of the core, so that both ends lie near the south
# pins. A chain never ends on a synchronizer's first stage, because the
# scan output would then load the first stage beside the second.
source [file join [file dirname [info script]] scan_domains.tcl]

proc scan_is_buffer {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$inputs == 1 && $outputs == 1 && $cell ne "" && [get_property $cell is_buffer]}]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# true when a register of another domain reaches the D pin within a few gates
proc scan_first_stage {inst port depth} {
  set net [[$inst findITerm D] getNet]
  set frontier [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next_frontier {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      set driver [scan_driver $net]
      if {$driver eq ""} {
        continue
      }
      set source [$driver getInst]
      set clock_pin [$source findITerm CLK]
      if {$clock_pin ne "NULL" && [$source findITerm GCLK] eq "NULL"} {
        if {[scan_clock_port $clock_pin] ne $port} {
          return 1
        }
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next_frontier [$iterm getNet]
        }
      }
    }
    set frontier $next_frontier
  }
  return 0
}

proc scan_order {insts} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set band [expr {round(10.8 * [$block getDbUnitsPerMicron])}]
  set west {}
  set east {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {($y - [$core yMin]) / $band}]
    if {$x < $middle} {
      lappend west [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    } else {
      lappend east [list [expr {-$row}] [expr {$row % 2 ? $x : -$x}] $inst]
    }
  }
  set ordered {}
  foreach item [concat \
      [lsort -integer -index 0 [lsort -integer -index 1 $west]] \
      [lsort -integer -index 0 [lsort -integer -index 1 $east]]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

proc scan_stitch {} {
  set block [ord::get_db_block]
  set registers [scan_registers]
  set report [open $::env(REPORTS_DIR)/scan_chains.txt w]

  foreach {port index} $::env(SCAN_CHAINS) {
    set flops {}
    foreach inst [dict get $registers $port] {
      if {[$inst findITerm SI] eq "NULL"} {
        error "[$inst getName] on $port is no scan flop"
      }
      lappend flops $inst
    }
    set chain [scan_order $flops]

    # move a synchronizer's first stage off the end
    set last [expr {[llength $chain] - 1}]
    for {set position $last} {$position > 0} {incr position -1} {
      if {![scan_first_stage [lindex $chain $position] $port 4]} {
        break
      }
    }
    if {$position != $last} {
      set tail [lindex $chain $position]
      set chain [lreplace $chain $position $position]
      lappend chain $tail
    }

    # head from the scan input, through any port buffers
    set in_term [$block findBTerm "$::env(SCAN_IN_PORT)\[$index\]"]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "$::env(SCAN_IN_PORT)\[$index\]"]
      $in_term connect $net
    }
    while {[llength [$net getITerms]] == 1} {
      set load [[lindex [$net getITerms] 0] getInst]
      if {![scan_is_buffer $load]} {
        break
      }
      foreach iterm [$load getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    foreach inst $chain {
      set scan_in [$inst findITerm SI]
      if {[$scan_in getNet] ne "NULL"} {
        $scan_in disconnect
      }
      $scan_in connect $net
      set net [scan_output_net $inst]
    }

    # tail to the scan output, in place of its tie cell
    set out_term [$block findBTerm "$::env(SCAN_OUT_PORT)\[$index\]"]
    set attach $out_term
    set old_net [$out_term getNet]
    while {$old_net ne "NULL"} {
      set driver [scan_driver $old_net]
      if {$driver eq "" || ![scan_is_buffer [$driver getInst]]} {
        break
      }
      set attach [scan_input_pin [$driver getInst]]
      set old_net [$attach getNet]
    }
    if {$old_net ne "NULL"} {
      set driver [scan_driver $old_net]
      if {$driver ne "" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        error "$::env(SCAN_OUT_PORT)\[$index\] has a functional driver, [[$driver getInst] getName]"
      }
      $attach disconnect
      if {$driver ne "" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $old_net
      }
    }
    $attach connect $net

    puts "scan chain $index on $port: [llength $chain] flops"
    puts $report "chain $index $port [llength $chain]"
    foreach inst $chain {
      puts $report "  [$inst getName]"
    }
  }
  close $report
}

scan_stitch
