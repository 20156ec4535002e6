# deliberate bad input: one flop is cut out of its chain in a copy of the
# lane, so the chain is one flop short and the flop is on no chain
source [file join [file dirname [info script]] scan_common.tcl]
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
lassign [middle_scan_flop $block] inst input_net next
[$inst findITerm SI] disconnect
$next disconnect
$next connect $input_net
puts "cut [$inst getName] out of its chain"
file mkdir [file dirname $::env(CASE_OUTPUT)]
write_db $::env(CASE_OUTPUT)
