# The wiring of every net, before and after the threshold swaps
# (eco_vt_apply.tcl): each routed net's count of wire segments and vias and
# the length of its wire data must be the same after the swaps.

proc eco_vt_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return NULL
  }
  return [list [$wire count] [$wire length]]
}

proc eco_vt_wire_table {block} {
  set wires [dict create]
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set wires [$net getName] [eco_vt_wire $net]
    }
  }
  return $wires
}

proc eco_vt_wire_check {block wires} {
  set changed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $wires $name] && [eco_vt_wire $net] ne [dict get $wires $name]} {
      incr changed
      puts "eco vt apply: $name lost or changed its wires"
    }
  }
  if {$changed > 0} {
    utl::error FLW 598 "eco vt apply: $changed nets lost or changed their wires"
  }
}
