# deliberate bad input: a copy of the placed top with the output flip-flop of
# result bit 0 moved 10 um east, off its storage column and result pins; the
# floorplan check must reject the copy
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set moved ""
foreach inst [$block getInsts] {
  if {[regexp {^u_merge/m_result_tdata\\?\[0\\?\]} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [ord::microns_to_dbu 10.0]}] $y
    set moved [$inst getName]
    break
  }
}
if {$moved eq ""} {
  puts "no output flip-flop of result bit 0 found"
  exit 1
}
puts "moved $moved 10 um east"
file mkdir [file dirname $::env(CASE_OUTPUT)]
write_db $::env(CASE_OUTPUT)
