# deliberate bad input: a copy of a database with a chain of buffers in front
# of the pin CASE_PIN, written as a database and as a netlist; the skew and
# flat timing scripts must reject it
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
regexp {^(.*)/([^/]+)$} $::env(CASE_PIN) -> instance_name pin_name
set target [[$block findInst $instance_name] findITerm $pin_name]
set net [$target getNet]
lassign [[$target getInst] getLocation] x y

$target disconnect
for {set index 0} {$index < $::env(CASE_BUFFERS)} {incr index} {
  set inst [odb::dbInst_create $block $buffer case_delay_buffer_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block case_delay_net_$index]
  [$inst findITerm Y] connect $net
}
$target connect $net
puts "$::env(CASE_BUFFERS) buffers in front of $::env(CASE_PIN)"

file mkdir [file dirname $::env(CASE_OUTPUT)]
write_db $::env(CASE_OUTPUT).odb
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(CASE_OUTPUT).v
