# macro stacks on the west and east core edges
# Every macro has its pins on its west edge, so the west stack is mirrored
# (MY) and the east stack stays R0, and all pins face the central column.
# The banks sit at the north end, away from the lane pins.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set grid 0.048

# A bank's lowest read-data pin sits 48 nm above its south edge, too close
# to a macro abutting below for the pin's M4 wire to keep its spacing, so
# the stacks leave a gap between macros.
set gap 0.288

set by_master {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend by_master [[$inst getMaster] getName] [$inst getName]
  }
}

set west {}
set east {}
foreach master {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64} {
  if {![dict exists $by_master $master]} {
    error "no instance of $master"
  }
  set names [lsort -dictionary [dict get $by_master $master]]
  set half [expr {[llength $names] / 2}]
  if {[llength $names] != 2 * $half} {
    error "$master has an odd number of instances: $names"
  }
  lappend west {*}[lrange $names 0 [expr {$half - 1}]]
  lappend east {*}[lrange $names $half end]
}

proc stack_macros {names side top left right grid gap} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  foreach name $names {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $micron}]
    set height [expr {double([$master getHeight]) / $micron}]
    set y [expr {$grid * floor(($top - $height) / $grid)}]
    if {$side eq "west"} {
      set x $left
      set orientation MY
    } else {
      set x [expr {$right - $width}]
      set orientation R0
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    set top [expr {$y - $gap}]
  }
}

stack_macros $west west $core_top $core_left $core_right $grid $gap
stack_macros $east east $core_top $core_left $core_right $grid $gap

# keep the global placer back from the macro pins
# Each bank brings 269 pins to one edge. A soft blockage beside every pin
# edge keeps the first placement out of the pin wires' way, while buffers
# and legalization may still use it.
set band [expr {round(1.08 * $micron)}]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $micron)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x_low [expr {[$box xMax] + $halo}]
    set x_high [expr {$x_low + $band}]
  } else {
    set x_high [expr {[$box xMin] - $halo}]
    set x_low [expr {$x_high - $band}]
  }
  set blockage [odb::dbBlockage_create $block $x_low [$box yMin] $x_high [$box yMax]]
  $blockage setSoft
}
