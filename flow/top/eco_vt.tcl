# Threshold-voltage ECO on the routed top, sourced by eco.tcl with
# ECO_REPAIR = vt, on the extracted wires that eco.tcl has read.
#
# The kit's L, R and SL flavours of a cell have the same outline and the
# same pin shapes in the library LEFs; they differ only in their threshold
# implant layers. Swapping a cell for another flavour of itself therefore
# keeps every wire as routed, and the stage runs no placement and no router.
#
# This session chooses the swaps on the extracted wires and writes them to
# 5_2_eco_vt_swaps.txt; it writes no database. The resizer marks the nets of
# each swapped cell for the global router, which then drops their detailed
# wires (39 nets in a first trial), so eco_vt_apply.tcl makes the swaps in a
# session of its own on the routed database, where it checks that no cell
# moved or changed outline or pin shapes and that every net keeps its wires.
#
# 1. Setup: repair_timing with the threshold-swap move only, to
#    ECO_VT_SETUP_MARGIN on the extracted wires.
# 2. Slew: each pin over its Liberty limit on the extracted wires has the
#    cell that drives its net swapped to the fastest flavour (SL). A faster
#    driver only lowers the slews on its net, so no pin under the limit is
#    pushed over it; ECO_SLEW_MARGIN serves the full repair only.
# 3. Hold: eco_extract.tcl, on the wires extracted after the swaps, fails
#    the stage if the worst hold slack falls below its value before them or
#    below zero, whichever is lower.

set db [ord::get_db]
set block [ord::get_db_block]

proc eco_vt_slacks {} {
  set result {}
  foreach corner {slow fast} {
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack]
      if {[llength $paths] == 0} {
        utl::error FLW 580 "eco vt: no $delay path at corner $corner"
      }
      # slack in the SDC's unit (ps)
      lappend result $corner.$delay [get_property [lindex $paths 0] slack]
    }
  }
  return $result
}

# pins over their slew limit, read from the checker's own report
source [file join [file dirname [info script]] eco_vt_report.tcl]
proc eco_vt_slew_pins {} {
  set file [file join $::env(REPORTS_DIR) 5_2_eco_vt_slew.rpt]
  sta::redirect_file_begin $file
  report_check_types -max_slew -violators
  sta::redirect_file_end
  return [eco_vt_read_slew_report $file [sta::max_slew_violation_count]]
}

proc eco_vt_fast_master {master} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $name -> base flavour] || $flavour eq "SL"} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

# each cell's master, place and pin shapes before the swaps
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
# The port budgets count from the mean clock arrival at the registers. This
# session times the top alone, with the lanes as their views, so that mean
# takes in the top's registers only; the block's mean, the lanes' own
# registers counted, came 26.5 ps later at SS (723.5 against 697.0 ps,
# run top-route-11), and flat timing read setup -9.4 ps from m_result_tready
# where the top alone read +17.1 ps. The swaps are therefore chosen with
# the max delay of every clk input raised by ECO_VT_INPUT_MARGIN (ps), as
# the SDC that this session read gives them (5_1_grt.sdc); the stage's
# extractions and its hold check keep the SDC as written.
source [file join [file dirname [info script]] eco_vt_inputs.tcl]

if {$::env(ECO_VT_INPUT_MARGIN) != 0} {
  set paths [find_timing_paths -path_delay max -corner slow -from [get_ports m_result_tready]]
  set ready_before [get_property [lindex $paths 0] slack]
  set raised [eco_vt_raise_inputs [file join $::env(RESULTS_DIR) 5_1_grt.sdc] $::env(ECO_VT_INPUT_MARGIN)]
  set paths [find_timing_paths -path_delay max -corner slow -from [get_ports m_result_tready]]
  set ready_after [get_property [lindex $paths 0] slack]
  utl::info FLW 607 [format "eco vt: %d clk input delays raised by %s ps; setup from m_result_tready %.2f ps, now %.2f ps (SS)" \
    $raised $::env(ECO_VT_INPUT_MARGIN) $ready_before $ready_after]
  if {abs(($ready_before - $ready_after) - $::env(ECO_VT_INPUT_MARGIN)) > 0.5} {
    utl::error FLW 608 "eco vt: the input margin moved the slack from m_result_tready by [format %.2f [expr {$ready_before - $ready_after}]] ps, not by $::env(ECO_VT_INPUT_MARGIN)"
  }
}
set start [eco_vt_slacks]
utl::info FLW 578 [format "eco vt: before, setup %.2f ps (SS) %.2f ps (FF), hold %.2f ps (SS) %.2f ps (FF), %d slew pins" \
  [dict get $start slow.max] [dict get $start fast.max] [dict get $start slow.min] [dict get $start fast.min] \
  [sta::max_slew_violation_count]]

# cells already at SL kept as they are
# The threshold-swap move offers such a cell a larger drive of the same
# flavour, whose outline differs (BUFx2 to BUFx6f on the top of 12ce7a9).
set fastest {}
foreach cell [get_cells -hierarchical *] {
  if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
    lappend fastest $cell
  }
}
set_dont_touch $fastest
utl::info FLW 609 "eco vt: [llength $fastest] cells already at SL kept as they are"

# The resizer's swaps mark nets for the global router, which must be open.
global_route -start_incremental
if {[dict get $start slow.max] < $::env(ECO_VT_SETUP_MARGIN) || [dict get $start fast.max] < $::env(ECO_VT_SETUP_MARGIN)} {
  log_cmd repair_timing -setup -setup_margin $::env(ECO_VT_SETUP_MARGIN) -sequence vt_swap \
    -max_passes $::env(ECO_VT_PASSES) -verbose
}

# slew: swap the driver of each net with a pin over its limit
set swapped_drivers 0
foreach pin_name [eco_vt_slew_pins] {
  # the database keeps the brackets of generate blocks escaped
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin_name]]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 581 "eco vt: no pin or net in the database for $pin_name"
  }
  set drivers 0
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver getIoType] ne "OUTPUT"} {
      continue
    }
    incr drivers
    set inst [$driver getInst]
    set fast [eco_vt_fast_master [$inst getMaster]]
    if {$fast eq "NULL"} {
      utl::warn FLW 582 "eco vt: [$inst getName] ([[$inst getMaster] getName]) drives $pin_name over its slew limit and has no faster flavour"
      continue
    }
    utl::info FLW 583 "eco vt: $pin_name over its slew limit, [$inst getName] [[$inst getMaster] getName] -> [$fast getName]"
    $inst swapMaster $fast
    incr swapped_drivers
  }
  if {$drivers == 0} {
    utl::warn FLW 591 "eco vt: the net of $pin_name has no driving cell"
  }
}

# the swaps; the database itself is not written here
set swaps 0
set list [open $::env(RESULTS_DIR)/5_2_eco_vt_swaps.txt w]
puts $list "# threshold swaps chosen by flow/top/eco_vt.tcl on the extracted top: instance, master before, master after"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 584 "eco vt: the repair added cell $name; only threshold swaps are allowed"
  }
  set master [lindex [dict get $before $name] 0]
  if {[[$inst getMaster] getName] ne $master} {
    puts $list [list $name $master [[$inst getMaster] getName]]
    incr swaps
  }
}
close $list
set end [eco_vt_slacks]
set file [open $::env(RESULTS_DIR)/5_2_eco_vt_before.txt w]
puts $file [list hold [expr {min([dict get $start slow.min], [dict get $start fast.min])}]]
close $file
utl::info FLW 579 [format "eco vt: %d cells to swap (%d as slew drivers); with their nets estimated: setup %.2f ps (SS) %.2f ps (FF), hold %.2f ps (SS) %.2f ps (FF), %d slew pins" \
  $swaps $swapped_drivers [dict get $end slow.max] [dict get $end fast.max] [dict get $end slow.min] [dict get $end fast.min] \
  [sta::max_slew_violation_count]]
