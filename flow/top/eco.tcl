# Round 1 (ECO_ROUND unset or 1) works on the routed database as ECO_REPAIR
# says. Round 2 (ECO_ROUND = 2) follows the threshold swaps where
# ECO_SLEW_ROUTE is 1: it mends the pins still over their slew limit with
# new buffers and routes only their nets, on the swapped database and its
# own extraction (5_2_eco_vt.spef), and repairs no setup or hold.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 2} {
  if {$::env(ECO_REPAIR) ne "vt" || !$::env(ECO_SLEW_ROUTE)} {
    puts "eco round 2: off (ECO_REPAIR $::env(ECO_REPAIR), ECO_SLEW_ROUTE $::env(ECO_SLEW_ROUTE))"
    exit
  }
  set input_odb 5_2_route.odb
  set input_spef 5_2_eco_vt.spef
} else {
  set input_odb 5_2_route_routed.odb
  set input_spef 5_2_eco_before.spef
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $input_odb 5_1_grt.sdc
source [file join [file dirname [info script]] layer_rc.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The extracted wires come from a session of their own (eco_extract.tcl).
# After an extraction in the same session the detailed router laid every
# net again on top of its wires (221,709 violations at 30% of its first
# iteration on the lane, against 15 without the extraction).
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/$input_spef
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
if {$round == 1 && $::env(ECO_REPAIR) eq "0"} {
  utl::info FLW 576 "eco: repair is off (ECO_REPAIR), 0 cells changed, 0 nets rerouted"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}
if {$round == 1 && $::env(ECO_REPAIR) eq "vt"} {
  source [file join [file dirname [info script]] eco_vt.tcl]
  exit
}
set repair_setup [expr {$round == 1 && $setup < $::env(ECO_SETUP_MARGIN)}]
set repair_hold [expr {$round == 1 && $hold < $::env(ECO_HOLD_MARGIN)}]
# slew over the Liberty limit less the margin, on the extracted wires
set slew_margin $::env(ECO_SLEW_MARGIN)
set slews [sta::max_slew_violation_count]
set repair_slew [expr {$slews > 0}]
utl::info FLW 577 "eco: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, $slews pins over their slew limit"
if {!$repair_setup && !$repair_hold && !$repair_slew} {
  utl::info FLW 573 "eco: every endpoint within its margin, 0 cells changed, 0 nets rerouted"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

# what each cell is before repair
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# repair against the extracted wires
# The placement estimates above make the resizer re-estimate only the nets
# that it changes; the SPEF read after them keeps every other net on its
# extracted wires. Only endpoints within the margins are repaired, setup by
# sizing and pin swaps before any buffer.
global_route -start_incremental
if {$repair_slew} {
  log_cmd repair_design -slew_margin $slew_margin -verbose
}
if {$repair_setup} {
  log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $::env(ECO_SETUP_MOVES) \
    -max_passes $::env(ECO_SETUP_PASSES) -verbose
}
if {$repair_hold} {
  log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
    -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT) -verbose
}
log_cmd detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose

# nets of every cell that is new, resized or moved
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
global_route -end_incremental

# Only these nets lose their wires. The detailed router treats every net
# that still has wires as routed and, in its first three iterations, routes
# only the nets without; later iterations work on its markers alone.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
utl::info FLW 574 "eco: $changed cells new, resized or moved; $unrouted nets go to the detailed router"

set arguments [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd detailed_route {*}$arguments
if {![design_is_routed]} {
  utl::error FLW 575 "eco: the design has unrouted nets after the detailed router"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
