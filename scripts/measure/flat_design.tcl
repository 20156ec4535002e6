source [file join [file dirname [info script]] figures.tcl]
set mode [setting MEASURE_MODE func]
set corner [setting MEASURE_CORNER slow]
set top_results build/top_flow/results/asap7/bje_top/base
set lane_results build/lane/results/asap7/bje_lane/base
set top_netlist [input_file FLAT_TOP_NETLIST $top_results/6_final.v]
set lane_netlist [input_file FLAT_LANE_NETLIST $lane_results/6_final.v]
set top_parasitics [input_file FLAT_TOP_SPEF $top_results/6_final.spef]
set lane_parasitics [input_file FLAT_LANE_SPEF $lane_results/6_final.spef]

read_libraries
read_verilog $lane_netlist
read_verilog $top_netlist
link_design bje_top

set lanes [get_cells -quiet u_lane_*]
if {[llength $lanes] != 8} {
  puts "error: the top holds [llength $lanes] lanes, not 8"
  exit 1
}
# The top's SPEF must come first, because reading a net at the top
# level clears what the lanes added to it through their pins. The SDC's
# mean arrivals need the parasitics, and its set_load is timed wrongly until
# they are read again.
proc read_parasitics {} {
  read_spef $::top_parasitics
  foreach lane $::lanes {
    read_spef -path [get_full_name $lane] $::lane_parasitics
  }
}

read_parasitics
if {[setting MEASURE_IDEAL_CLOCKS 0]} {
  set clock_tree_built 0
} else {
  set clock_tree_built 1
}
source [input_file FLAT_SDC flow/sdc/bje_top_$mode.sdc]
apply_derates
read_parasitics
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
check_annotation
