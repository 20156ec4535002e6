# deliberate bad input: a core clock flop and a ring clock flop of the top
# swap their scan inputs in a copy, so both chains cross domains
source [file join [file dirname [info script]] .. .. flow scripts scan_domains.tcl]
source [file join [file dirname [info script]] scan_common.tcl]
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
lassign [middle_scan_flop $block clk] core_flop core_net
lassign [middle_scan_flop $block ring_clk] ring_flop ring_net
[$core_flop findITerm SI] disconnect
[$ring_flop findITerm SI] disconnect
[$core_flop findITerm SI] connect $ring_net
[$ring_flop findITerm SI] connect $core_net
puts "swapped the scan inputs of [$core_flop getName] and [$ring_flop getName]"
file mkdir [file dirname $::env(CASE_OUTPUT)]
write_db $::env(CASE_OUTPUT)
