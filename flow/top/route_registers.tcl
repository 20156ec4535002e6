# Route registers are those that drive or sample exactly one lane, through at
# most two buffers or inverters, and reach no port.

proc one_input {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && ![[$inst getMaster] isSequential]}]
}

# true when a data pin reaches a port, through at most four buffers or inverters
proc touches_port {inst {depth 0}} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {SE SI}} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    if {$depth >= 4} {
      continue
    }
    foreach other [$net getITerms] {
      set next [$other getInst]
      if {$next eq $inst || ![one_input $next]} {
        continue
      }
      set upstream [expr {[$iterm isInputSignal] && [$other isOutputSignal]}]
      set downstream [expr {[$iterm isOutputSignal] && [$other isInputSignal]}]
      if {($upstream || $downstream) && [touches_port $next [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# registers behind a lane pin, through at most two buffers or inverters
proc pin_registers {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] || $depth > 2} {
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
          lappend found {*}[pin_registers $next [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# {register {lane pin_x}} for every route register
proc route_registers {block} {
  set served {}
  foreach lane [$block getInsts] {
    if {![[$lane getMaster] isBlock] || ![string match u_lane_* [$lane getName]]} {
      continue
    }
    foreach iterm [$lane getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      foreach inst [pin_registers $iterm 0] {
        if {![touches_port $inst]} {
          dict lappend served [$inst getName] [list $lane [lindex [$iterm getAvgXY] 1]]
        }
      }
    }
  }
  set found {}
  dict for {name uses} $served {
    if {[llength [lsort -unique [lmap use $uses {lindex $use 0}]]] == 1} {
      dict set found $name [lindex $uses 0]
    }
  }
  return $found
}
