# signal pins on the south edge on M5, one group per interface
# The lane is placed R0 at the top with its pins facing the strip below it.
# Groups run west to east with the clock pins in the middle, between the
# command inputs and the result outputs.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set groups {
  scan {scan_*}
  ring {ring_in_* ring_out_*}
  command {cmd_*}
  clocks {clk rst_n ring_clk ring_rst_n}
  credit {credit_*}
  result {res_*}
  bist {bist_*}
}

set ordered {}
set placed {}
dict for {group patterns} $groups {
  set members {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $placed} {
        lappend members $name
        lappend placed $name
      }
    }
  }
  lappend ordered [lsort -dictionary $members]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $placed} {
    error "pin [$bterm getName] belongs to no interface group"
  }
}

# widest pitch on the M5 track grid that fits every pin and group gap
set track 0.048
set gap [expr {20 * $track}]
set count [llength $placed]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $micron}]
set available [expr {$die_width - 4.0 - $gap * ([llength $ordered] - 1)}]
set pitch [expr {$track * min(4, floor($available / $count / $track))}]
if {$pitch < 2 * $track} {
  error "[format %.1f $die_width] um is too narrow for $count pins"
}

set span [expr {$pitch * ($count - 1) + $gap * ([llength $ordered] - 1)}]
set x [expr {$track * round(($die_width - $span) / 2.0 / $track) + 0.012}]
foreach members $ordered {
  foreach name $members {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.288} \
      -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  set x [expr {$x - $pitch + $gap}]
}
puts [format "placed %d pins on the south edge at a %.3f um pitch" $count $pitch]
