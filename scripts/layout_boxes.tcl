# writes the die, the blocks, the standard cells and the pins of a database as boxes in um
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

proc box {out kind rect scale} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$rect xMin] / double($scale)}] [expr {[$rect yMin] / double($scale)}] \
    [expr {[$rect xMax] / double($scale)}] [expr {[$rect yMax] / double($scale)}]]
}

box $out die [$block getDieArea] $scale
box $out core [$block getCoreArea] $scale
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box $out block [$inst getBBox] $scale
  } elseif {[$master isCore] && ![string match "*TAP*" [$master getName]] && ![string match "*FILL*" [$master getName]]} {
    box $out cell [$inst getBBox] $scale
  }
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      box $out pin $shape $scale
    }
  }
}
foreach blockage [$block getBlockages] {
  box $out blockage [$blockage getBBox] $scale
}
close $out
