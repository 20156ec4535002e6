# deliberate bad input: a copy of a lane database with every cell that has an
# SLVT twin swapped to it; the SLVT share must fail
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(L|R)$} $name _ASAP7_75t_SL twin_name]} {
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "$swapped cells swapped to SLVT"
file mkdir [file dirname $::env(CASE_OUTPUT)]
write_db $::env(CASE_OUTPUT)
