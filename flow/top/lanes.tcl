source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_lane_(\d+)$} [$inst getName] -> index]} {
    dict set lanes $index $inst
  }
}
if {[lsort -integer [dict keys $lanes]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 501 "expected lanes u_lane_0 to u_lane_7, found [lsort [dict keys $lanes]]"
}

set master [[dict get $lanes 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set layout [plan::layout $width $height]
utl::info FLW 502 "lane $width x $height um, side [dict get $layout side] um, gap [format %.3f [dict get $layout lane_gap]] um"

# every lane R0, pins south
dict for {index inst} $lanes {
  lassign [dict get $layout origins $index] x y
  place_inst -name [$inst getName] -origin [list [format %.3f $x] [format %.3f $y]] -orientation R0 -status FIRM
}
