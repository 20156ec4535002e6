# ECO_LABEL vt extracts the swapped database for round 2 of eco.tcl, and
# only when that round is on.
if {$::env(ECO_LABEL) eq "vt" && ($::env(ECO_REPAIR) ne "vt" || !$::env(ECO_SLEW_ROUTE))} {
  puts "eco extract vt: round 2 is off"
  exit
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) 5_1_grt.sdc
source [file join [file dirname [info script]] layer_rc.tcl]
set_propagated_clock [all_clocks]

# As in the final report, the wires go through a SPEF so that every corner
# reads them; extract_parasitics alone annotates one.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_eco_$::env(ECO_LABEL).spef
write_spef $spef
read_spef $spef
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
utl::info FLW 571 [format "eco %s, extracted, worst over the corners: setup %.2f ps (TNS %.2f ps), hold %.2f ps" \
  $::env(ECO_LABEL) [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# After threshold swaps (ECO_REPAIR = vt), hold on the extracted wires must
# not fall below its value before the swaps, or below zero if that is lower.
if {$::env(ECO_LABEL) eq "after" && $::env(ECO_REPAIR) eq "vt"} {
  set stream [open $::env(RESULTS_DIR)/5_2_eco_vt_before.txt]
  set before [read $stream]
  close $stream
  if {![dict exists $before hold]} {
    utl::error FLW 600 "eco after: no hold figure in 5_2_eco_vt_before.txt"
  }
  set floor [expr {min([dict get $before hold], 0.0)}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  if {$hold < $floor - 0.005} {
    utl::error FLW 601 [format "eco after: hold %.2f ps after the threshold swaps, below %.2f ps" $hold $floor]
  }
  utl::info FLW 602 [format "eco after: hold %.2f ps after the threshold swaps, floor %.2f ps" $hold $floor]
}
