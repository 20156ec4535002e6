# lane outline
# The height is one macro stack plus the south strip for the port registers.
# The width is the frozen one, and the utilization is reported with the scan
# twins counted.

set block [ord::get_db_block]
set database [ord::get_db]
set micron [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
set macro_heights 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_heights [expr {$macro_heights + double([$master getHeight]) / $micron}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QN(x\d+_.*)$} [$master getName] -> edge rest]} {
    set twin [$database findMaster "SDF${edge}${rest}"]
    if {$twin ne "NULL"} {
      set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $micron / $micron}]
      set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
  }
}

# half the macros stand on each long edge
set stack_height [expr {$macro_heights / 2}]
set margin_x 0.864
set margin_y 1.08

# die sides on a 0.432 um and 2.16 um grid, so that sites, rows and the
# M4 and M5 tracks line up wherever the top places a lane
set core_height [expr {$stack_height + $::env(LANE_PORT_STRIP)}]
set die_height [expr {2.16 * ceil(($core_height + 2 * $margin_y) / 2.16)}]
set core_height [expr {$die_height - 2 * $margin_y}]
set die_width $::env(LANE_DIE_WIDTH)
if {abs($die_width / 0.432 - round($die_width / 0.432)) > 1e-6} {
  error "lane width $die_width um is off the 0.432 um grid"
}
set core_width [expr {$die_width - 2 * $margin_x}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

puts [format "lane cells %.1f um2, scan twins +%.1f um2, macros %.1f um2" $cell_area $scan_growth $macro_area]
puts [format "lane die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]
