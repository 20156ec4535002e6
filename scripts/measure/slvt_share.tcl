source [file join [file dirname [info script]] figures.tcl]
set lane_path [input_file LANE_ODB build/lane/results/asap7/bje_lane/base/6_final.odb]
set top_path [input_file TOP_ODB build/top_flow/results/asap7/bje_top/base/6_final.odb]

# Only masters of class CORE count, which leaves out fillers and decaps
# (CORE SPACER), tap cells (CORE WELLTAP), the macros and the lanes.
proc cell_counts {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  set cells 0
  set fast_cells 0
  set lanes 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match u_lane_* [$inst getName]]} {
      incr lanes
    }
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr fast_cells
    }
  }
  odb::dbDatabase_destroy $database
  return [list $cells $fast_cells $lanes]
}

lassign [cell_counts $lane_path] lane_cells lane_fast
lassign [cell_counts $top_path] top_cells top_fast lanes
if {$lanes != 8} {
  puts "error: the top holds $lanes lanes, not 8"
  exit 1
}
puts "cells lane $lane_cells ($lane_fast SLVT), top $top_cells ($top_fast SLVT), lanes $lanes"

proc share {fast all} {
  format %.1f [expr {100.0 * $fast / $all}]
}
figure slvt_share_lane_pct [share $lane_fast $lane_cells] 35
figure slvt_share_top_pct [share $top_fast $top_cells] 35
figure slvt_share_hierarchy_pct [share [expr {$top_fast + $lanes * $lane_fast}] [expr {$top_cells + $lanes * $lane_cells}]] 35

finish slvt_share
