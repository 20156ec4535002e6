source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set master [[$block findInst u_lane_0] getMaster]
set layout [plan::layout [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
set half [dict get $layout half]
set hub_east [dict get $layout hub_east]

# Streams, core clock and ring sit on the hub's west edge from south to
# north, the ring last because it runs on to lane 0. Tap, scan and results
# sit on the hub's south edge from west to east. The pins are placed one by
# one, because place_pins fails on a polygon die.
set west_groups {s_build_* clk rst_n s_probe_* ring_*}
set south_groups {tck trst_n tms tdi tdo scan_en scan_in* scan_out* m_result_*}

set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend names [$bterm getName]
  }
}

proc group_pins {names groups} {
  upvar placed placed
  set ordered {}
  foreach pattern $groups {
    foreach name [lsort -dictionary $names] {
      if {[string match $pattern $name] && $name ni $placed} {
        lappend ordered $name
        lappend placed $name
      }
    }
  }
  return $ordered
}

set placed {}
set west [group_pins $names $west_groups]
set south [group_pins $names $south_groups]
foreach name $names {
  if {$name ni $placed} {
    utl::error FLW 521 "port $name has no side"
  }
}

set margin 2.0
set step [expr {($half - 2 * $margin) / ([llength $west] - 1)}]
set index 0
foreach name $west {
  set y [expr {$margin + $index * $step}]
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.4 0.024} -force_to_die_boundary
  incr index
}
set step [expr {($hub_east - 2 * $margin) / ([llength $south] - 1)}]
set index 0
foreach name $south {
  set x [expr {$margin + $index * $step}]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.4} -force_to_die_boundary
  incr index
}
utl::info FLW 522 "[llength $west] pins on the west edge below $half um, [llength $south] on the south edge west of [format %.3f $hub_east] um"
