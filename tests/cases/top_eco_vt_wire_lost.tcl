# deliberate bad input for the wiring check of the threshold-swap ECO
# (flow/top/eco_vt_wires.tcl): the routed top with the wires of its first
# routed signal net destroyed after the table was taken; the check must fail.
read_db $::env(CASE_ODB)
source flow/top/eco_vt_wires.tcl
set block [ord::get_db_block]
set wires [eco_vt_wire_table $block]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    puts "case: destroying the wires of [$net getName]"
    odb::dbWire_destroy [$net getWire]
    break
  }
}
eco_vt_wire_check $block $wires
