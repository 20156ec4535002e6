# deliberate bad input: a copy of the top with lane 4 moved 5 um east, which
# opens its west gap past 12 um; the channel figures must fail
read_db $::env(CASE_ODB)
set lane [[ord::get_db_block] findInst u_lane_4]
set box [$lane getBBox]
$lane setPlacementStatus PLACED
$lane setLocation [expr {[$box xMin] + [ord::microns_to_dbu 5.0]}] [$box yMin]
$lane setPlacementStatus FIRM
file mkdir [file dirname $::env(CASE_OUTPUT)]
write_db $::env(CASE_OUTPUT)
