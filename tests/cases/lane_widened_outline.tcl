# deliberate bad input: widens a copy of the placed lane by six sites, as a
# lane sized again from its synthesized area would be; the floorplan check
# must reject the copy
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set wider [expr {[$die xMax] + round(6 * 0.432 * $micron)}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] $wider [$die yMax]]
puts "die widened to [expr {double($wider) / $micron}] um"
file mkdir [file dirname $::env(CASE_OUTPUT)]
write_db $::env(CASE_OUTPUT)
