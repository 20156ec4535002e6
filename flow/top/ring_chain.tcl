# Chain 9 enters at scan_in[9], passes the top's ring clock registers and
# then lane 0's ring chain, so the top's part is spliced in ahead of lane 0.
# The procedures come from the lane flow's stitcher.
set block [ord::get_db_block]
set lane_input [[$block findInst u_lane_0] findITerm {scan_in[1]}]
set net [$lane_input getNet]
set source $net
while {$source ne "NULL" && ![llength [$source getBTerms]]} {
  set driver [scan_driver $source]
  if {$driver eq "" || ![scan_is_buffer [$driver getInst]]} {
    break
  }
  set source [[scan_input_pin [$driver getInst]] getNet]
}
if {$source eq "NULL" || [lsearch -exact [lmap bterm [$source getBTerms] {$bterm getName}] {scan_in[9]}] < 0} {
  utl::error FLW 541 "u_lane_0/scan_in\[1\] is not driven from scan_in\[9\]"
}
set chain [scan_order [dict get [scan_registers] ring_clk]]
$lane_input disconnect
foreach inst $chain {
  set scan_input [$inst findITerm SI]
  if {[$scan_input getNet] ne "NULL"} {
    $scan_input disconnect
  }
  $scan_input connect $net
  set net [scan_output_net $inst]
}
$lane_input connect $net

set report [open $::env(REPORTS_DIR)/scan_chains.txt a]
puts $report "chain 9 ring_clk [llength $chain], then u_lane_0 to u_lane_7"
foreach inst $chain {
  puts $report "  [$inst getName]"
}
close $report
utl::info FLW 542 "scan chain 9 on ring_clk: [llength $chain] flops ahead of u_lane_0"
