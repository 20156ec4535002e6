# the clock input port that reaches an instance pin, through buffers,
# inverters and clock gates; empty when no port does
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    set next ""
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
        if {[[$candidate getMTerm] getName] eq "CLK"} {
          set next $candidate
        }
      }
    }
    if {$next eq "" && [llength $inputs] == 1} {
      set next [lindex $inputs 0]
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# edge-triggered registers by clock port, as {port {instance ...} ...}
proc scan_registers {} {
  set found {}
  foreach register [all_registers -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      error "register [$inst getName] has no CLK pin"
    }
    dict lappend found [scan_clock_port $clock_pin] $inst
  }
  return $found
}
