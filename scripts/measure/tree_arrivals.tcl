# Clock arrivals after the top's clock tree, estimated at the slow corner
# as the lane-clock balance sees them: every register of clk and ring_clk
# grouped by the feed that drives it (the tree, or a lane feed's leaf), the
# lane pins, and the spread of the top's registers together with the lanes'
# own registers, taken at each lane pin plus the insertion delay that the
# lane's views give (TREE_LANE_INSERTION, "clock min max ..." in ps).
#
# Run through the flow's 'run' target on a top build, with RUN_SCRIPT set to
# this file, TREE_ODB to a database in its results folder (after the tree),
# and TREE_WIRE_RC to the clock wire's resistance (kohm/um) and capacitance
# (fF/um) for the estimate. Each figure line starts with "tree ".
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TREE_ODB) 4_cts.sdc
set_propagated_clock [all_clocks]
lassign $::env(TREE_WIRE_RC) wire_r wire_c
set_wire_rc -clock -resistance $wire_r -capacitance $wire_c
estimate_parasitics -placement

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set insertion {}
foreach {clock low high} $::env(TREE_LANE_INSERTION) {
  dict set insertion $clock [list $low $high]
}
foreach clock {clk ring_clk} {
  if {![dict exists $insertion $clock]} {
    error "tree_arrivals: no lane insertion given for $clock"
  }
  set groups {}
  set all {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]] {
    set name [get_full_name $pin]
    if {[string match u_lane_* $name]} {
      continue
    }
    set value [arrival $name]
    lappend all $value
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set driver_name [get_full_name [get_cells -of_objects $driver]]
    if {[regexp {lane_clock_(\w+)_leaf_(\d+)_} $driver_name -> key index]} {
      dict lappend groups "$key $index" $value
    } else {
      dict lappend groups tree $value
    }
  }
  if {![llength $all]} {
    error "tree_arrivals: no $clock registers"
  }
  foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    puts [format "tree %s %s: %d registers, %.1f to %.1f ps, median %.1f" $clock $group [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [median $values]]
  }
  set sorted [lsort -real $all]
  set count [llength $sorted]
  puts [format "tree %s top registers: 1st to 99th percentile %.1f to %.1f ps" $clock \
    [lindex $sorted [expr {int(0.01 * $count)}]] [lindex $sorted [expr {int(0.99 * $count)}]]]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  lassign [dict get $insertion $clock] inner_low inner_high
  foreach index {0 1 2 3 4 5 6 7} {
    set pin [arrival u_lane_$index/$clock]
    puts [format "tree %s u_lane_%d pin %.1f ps, its registers %.1f to %.1f ps" $clock $index $pin \
      [expr {$pin + $inner_low}] [expr {$pin + $inner_high}]]
    set low [expr {min($low, $pin + $inner_low)}]
    set high [expr {max($high, $pin + $inner_high)}]
  }
  puts [format "tree %s top registers %.1f to %.1f ps; with the lanes' registers %.1f to %.1f ps, spread %.1f ps" \
    $clock [lindex $sorted 0] [lindex $sorted end] $low $high [expr {$high - $low}]]
}
