source [file join [file dirname [info script]] figures.tcl]
set results build/lane/results/asap7/bje_lane/base

# Cells are every instance but the macros and the fillers and decaps (CORE
# SPACER), which the final stage adds. Tap cells count.
proc utilization {stage path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  odb::dbDatabase_destroy $database
  puts [format "area %s core %.1f um2, macros %.1f um2, cells %.1f um2" $stage $core_area $macro_area $cell_area]
  figure lane_utilization_${stage}_pct [format %.1f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]] none
  figure lane_core_utilization_${stage}_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] none
}

set placed [input_file LANE_PLACED_ODB $results/3_place.odb]
set final [input_file LANE_ODB $results/6_final.odb]
utilization placed $placed
if {[file normalize $final] ne [file normalize $placed]} {
  utilization final $final
}

finish lane_utilization
