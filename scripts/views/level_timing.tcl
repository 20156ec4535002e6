set here [file dirname [info script]]
source [file join $here .. measure figures.tcl]
source [file join $here reports.tcl]
set level [setting TIMING_LEVEL flat]
set mode [setting MEASURE_MODE func]
set corner [setting MEASURE_CORNER ss]

if {$level eq "flat"} {
  source [file join $here .. measure flat_design.tcl]
  set design bje_top
} else {
  set design [dict get {lane bje_lane top bje_top} $level]
  read_libraries
  read_verilog [input_file TIMING_NETLIST ""]
  link_design $design
  set parasitics [input_file TIMING_SPEF ""]
  read_spef $parasitics

  # The SDC's mean arrivals need the parasitics, and its set_load is timed
  # wrongly until they are read again.
  set clock_tree_built 1
  source [input_file TIMING_SDC flow/sdc/${design}_$mode.sdc]
  read_spef $parasitics
  set_propagated_clock [all_clocks]
  check_annotation
}

# the checks that sign-off times beside setup and hold
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set output [setting TIMING_OUTPUT build/timing/$level/${mode}_$corner]
file mkdir $output
set title "$level $design $mode $corner"
set row [list $level $mode $corner]
foreach {side check} {max setup min hold} {
  set worst [report_worst_paths $side 10 $output/$check.rpt $title]
  lassign [endpoint_summary $side] failing timed total
  lappend row [format %.1f $worst] $failing/$timed [format %.1f $total]
}
report_histogram $output/histogram.txt $title

set line [format "%-5s %-6s %-6s %9s %13s %10s %9s %13s %10s" {*}$row]
set channel [open $output/summary.txt w]
puts $channel $line
close $channel
puts "summary $line"

finish level_timing
