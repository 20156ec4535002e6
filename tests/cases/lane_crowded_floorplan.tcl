# deliberate bad input: adds 560 um2 of unplaced flops to a copy of the
# lane's floorplan, as a lane whose logic grew inside its frozen outline
# would be; the utilization at the floorplan then lies more than one point
# above every figure the floorplan check may accept, and the check must
# reject the copy
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
if {$master eq "NULL"} {
  error "no DFFHQNx1_ASAP7_75t_L in the database"
}
set micron [$block getDbUnitsPerMicron]
set each [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
set count [expr {int(ceil(560.0 / $each))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master crowded_flop_$index
}
puts [format "added %d flops, %.1f um2" $count [expr {$count * $each}]]
file mkdir [file dirname $::env(CASE_OUTPUT)]
write_db $::env(CASE_OUTPUT)
