# Global placement stops here on an unconstrained endpoint, a constraint
# that matches nothing, an illegal lane or an unconnected supply. It runs as
# a hook in the placed session, or alone on GATE_ODB through make run.
if {[ord::get_db_block] eq "NULL"} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(GATE_ODB)
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set failures {}
set block [ord::get_db_block]

# constraints that match nothing, seen as warnings when the SDC is read again
utl::teeStringBegin
set code [catch {source $::env(TOP_SDC)} message]
set log [utl::teeStringEnd]
if {$code} {
  lappend failures "the SDC does not read: $message"
}
foreach line [split $log "\n"] {
  if {[regexp {WARNING STA-\d+.*(not found|matches nothing|no match)} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

# unconstrained endpoints, unclocked registers, loops
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
set setup [string trim [sta::redirect_string_end]]
if {$setup ne ""} {
  lappend failures "check_setup: $setup"
}

# lanes: placed, fixed, R0, on the grid, inside the L and apart
set die [$block getDieArea]
set half_x [expr {[$die xMax] / 2}]
set half_y [expr {[$die yMax] / 2}]
set grid [[ord::get_db_tech] getManufacturingGrid]
set lanes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend lanes $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ne "R0"} {
    lappend failures "$name is [$inst getOrient], not R0"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "$name lies outside the die"
  }
  if {[$box xMax] > $half_x && [$box yMax] > $half_y} {
    lappend failures "$name reaches into the north-east quarter"
  }
}
foreach first $lanes {
  foreach second $lanes {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[string compare [$first getName] [$second getName]] < 0
        && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "[$first getName] overlaps [$second getName]"
    }
  }
}

# supplies: every supply pin on its net once the connection rules are applied, and the grid whole
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net grid: $message"
  }
}

# check_power_grid leaves the lanes out before legalization, so each lane
# supply pin must have vias from the grid inside the lane
foreach inst $lanes {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set count 0
    foreach swire [[$iterm getNet] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] || [$wire xMin] < [$box xMin] || [$wire xMax] > [$box xMax]
            || [$wire yMin] < [$box yMin] || [$wire yMax] > [$box yMax]} {
          continue
        }
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        if {[$via getBottomLayer] eq $layer} {
          incr count
        }
      }
    }
    if {$count == 0} {
      lappend failures "[$inst getName]/[$mterm getName] has no via from the grid"
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "gate: $failure"
  }
  utl::error FLW 531 "global placement gate failed with [llength $failures] findings"
}
utl::info FLW 532 "global placement gate passed"
