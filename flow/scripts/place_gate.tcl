# gate after global placement
# Fails the run on a constraint that matches nothing, an unconstrained
# endpoint, an illegal macro or an unconnected supply. It runs as a hook in
# the placed session, or alone on GATE_ODB through the flow's own make run.

if {[ord::get_db_block] eq "NULL"} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(GATE_ODB)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc gate_failures {} {
  set block [ord::get_db_block]
  set failures {}

  # constraints as written
  # The committed SDC is read again here, so that a warning about an object
  # that matches nothing is seen whatever the flow kept from its first read.
  foreach sdc $::env(GATE_SDC) {
    utl::teeStringBegin
    set code [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$code} {
      lappend failures "sdc: $sdc does not read: $message"
    }
    foreach line [split $log "\n"] {
      if {[regexp {WARNING STA-\d+.*(not found|matches nothing|no match)} $line]} {
        lappend failures "sdc: $line"
      }
    }
  }

  # unconstrained endpoints and missing port delays
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} {
    foreach line [lrange [split $log "\n"] 0 20] {
      lappend failures "check_setup: $line"
    }
  }

  # macros
  set micron [$block getDbUnitsPerMicron]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
      lappend failures "macro: $name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro: $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend failures "macro: $name is off the manufacturing grid at ($x, $y)"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} {
        continue
      }
      set other_box [$other getBBox]
      set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
      set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        lappend failures "macro: $name overlaps [$other getName]"
      }
    }

    # pins must face the middle of the core
    set pin_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_box [$iterm getBBox]
      set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      incr pins
    }
    set macro_middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pins_east [expr {$pin_x / $pins > $macro_middle}]
    set core_east [expr {$core_middle > $macro_middle}]
    if {$pins_east != $core_east} {
      lappend failures "macro: $name ([$inst getOrient]) has its pins away from the core"
    }
  }

  # supplies
  global_connect
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {[incr unconnected] <= 10} {
          lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
      }
    }
  }
  set macro_layers {}
  foreach inst $macros {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend macro_layers [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
      }
    }
  }
  set vias {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      lappend failures "supply: [$net getName] fails check_power_grid: $message"
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set bottom [[$via getBottomLayer] getName]
        if {$bottom in $macro_layers} {
          dict lappend vias "[$net getName] $bottom" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # check_power_grid leaves instances out before legalization, so every
  # macro supply pin must have vias from the grid inside the macro
  foreach inst $macros {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
      set key "[[$iterm getNet] getName] [$layer getName]"
      set count 0
      if {[dict exists $vias $key]} {
        foreach via [dict get $vias $key] {
          lassign $via x_low y_low x_high y_high
          if {$x_low >= [$box xMin] && $x_high <= [$box xMax] && $y_low >= [$box yMin] && $y_high <= [$box yMax]} {
            incr count
          }
        }
      }
      if {$count == 0} {
        lappend failures "supply: [$inst getName]/[$mterm getName] has no via from the grid"
      }
    }
  }
  return $failures
}

set gate_result [gate_failures]
if {[llength $gate_result]} {
  foreach failure $gate_result {
    puts "GATE FAIL $failure"
  }
  error "placement gate: [llength $gate_result] failures"
}
puts "placement gate: constraints, endpoints, macros and supplies clean"
