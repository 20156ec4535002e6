# deliberate bad inputs for the threshold-swap ECO (flow/top/eco_vt_apply.tcl):
# swap lists written for the routed top that the apply session must reject.
#   outline: a hold buffer BUFx2 R swapped for BUFx4 R, which has another outline
#   from:    the same buffer listed with a master that it does not have
#   missing: a cell that is not in the database
#   pins:    the same buffer swapped for another cell of its outline whose
#            pin shapes differ (the first such master in the library)
read_db $::env(CASE_ODB)
set cell ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R"} {
    set cell [$inst getName]
    break
  }
}
if {$cell eq ""} {
  error "no BUFx2_ASAP7_75t_R in $::env(CASE_ODB) to build the cases on"
}
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set other ""
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getWidth] == [$buffer getWidth] && [$master getHeight] == [$buffer getHeight]
        && ![string match BUFx2_ASAP7_75t_* [$master getName]] && [$master findMTerm A] ne "NULL"} {
      set other [$master getName]
      break
    }
  }
  if {$other ne ""} {
    break
  }
}
if {$other eq ""} {
  error "no cell of BUFx2's outline with a pin A to build the pins case on"
}
set lines [dict create \
  pins [list $cell BUFx2_ASAP7_75t_R $other] \
  outline [list $cell BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R] \
  from [list $cell BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL] \
  missing [list no_such_cell BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL]]
dict for {name line} $lines {
  set dir [file join $::env(CASE_DIR) $name]
  file mkdir $dir
  file delete [file join $dir 5_2_route_routed.odb] [file join $dir 5_2_route.odb]
  file link -symbolic [file join $dir 5_2_route_routed.odb] [file normalize $::env(CASE_ODB)]
  set stream [open [file join $dir 5_2_eco_vt_swaps.txt] w]
  puts $stream "# bad input ($name) from tests/cases/top_eco_vt_swaps.tcl"
  puts $stream $line
  close $stream
}
