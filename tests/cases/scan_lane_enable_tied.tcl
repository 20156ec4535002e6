# deliberate bad input: one chain flop's scan enable is tied low in a copy
# of the lane; the trace still passes and only the shift must fail
source [file join [file dirname [info script]] scan_common.tcl]
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
lassign [middle_scan_flop $block] inst input_net next
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_case_tie]
set net [odb::dbNet_create $block scan_case_enable]
[$tie findITerm L] connect $net
[$inst findITerm SE] disconnect
[$inst findITerm SE] connect $net
puts "tied the scan enable of [$inst getName] low"
file mkdir [file dirname $::env(CASE_OUTPUT)]
write_db $::env(CASE_OUTPUT)
