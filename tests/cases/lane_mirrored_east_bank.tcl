# deliberate bad input: turns one east bank to MY in a copy of the placed
# lane, so that its pins face the core edge; both the placement gate and the
# floorplan check must reject the copy
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "R0"} {
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    $inst setOrient MY
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus LOCKED
    puts "mirrored [$inst getName]"
    break
  }
}
file mkdir [file dirname $::env(CASE_OUTPUT)]
write_db $::env(CASE_OUTPUT)
