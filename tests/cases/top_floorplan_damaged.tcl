# deliberate bad input: a copy of the placed top with lane 4 mirrored so that
# its pins face north, lane 6 moved 8 um east so that its gaps break 12 um,
# tdo moved to the north edge and a cell moved into the north-east quarter;
# the floorplan check must reject the copy
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

set lane [$block findInst u_lane_4]
set box [$lane getBBox]
$lane setPlacementStatus PLACED
$lane setOrient MX
$lane setLocation [$box xMin] [$box yMin]
$lane setPlacementStatus FIRM

set lane [$block findInst u_lane_6]
set box [$lane getBBox]
$lane setPlacementStatus PLACED
$lane setLocation [expr {[$box xMin] + [ord::microns_to_dbu 8.0]}] [$box yMin]
$lane setPlacementStatus FIRM

place_pin -pin_name tdo -layer M5 -location [list 100.0 [ord::dbu_to_microns [$die yMax]]] -pin_size {0.024 0.4} -force_to_die_boundary

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [string match *DFF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$die xMax] - [ord::microns_to_dbu 20.0]}] [expr {[$die yMax] - [ord::microns_to_dbu 20.0]}]
    puts "moved [$inst getName] into the north-east quarter"
    break
  }
}

file mkdir [file dirname $::env(CASE_OUTPUT)]
write_db $::env(CASE_OUTPUT)
