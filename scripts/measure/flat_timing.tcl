source [file join [file dirname [info script]] flat_design.tcl]
set output [setting MEASURE_OUTPUT build/measure/flat_${mode}_$corner]
file mkdir $output

proc worst_slack {path} {
  set slacks [regexp -all -line -inline {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} [report_file $path]]
  if {![llength $slacks]} {
    puts "error: no slack in $path"
    exit 1
  }
  return [tcl::mathfunc::min {*}[lmap {line slack} $slacks {set slack}]]
}

# lane pins apart from the clocks, which start no data path
set lane_inputs {}
set lane_outputs {}
foreach pin [get_pins u_lane_*/*] {
  if {[get_name $pin] in {clk ring_clk}} {
    continue
  }
  if {[get_property $pin direction] eq "input"} {
    lappend lane_inputs $pin
  } else {
    lappend lane_outputs $pin
  }
}

foreach {side check} {max setup min hold} {
  sta::redirect_string_begin
  report_worst_slack -$side
  report_tns -$side
  set text [sta::redirect_string_end]
  if {![regexp -line "^worst slack $side (-?\[0-9.\]+)\$" $text -> worst]
      || ![regexp -line "^tns $side (-?\[0-9.\]+)\$" $text -> total]} {
    puts "error: can't read the $check slack from: $text"
    exit 1
  }
  figure ${check}_wns_${mode}_${corner}_ps $worst 0 min
  figure ${check}_tns_${mode}_${corner}_ps $total 0 min

  report_checks -path_delay $side -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $output/$check.rpt
  worst_slack $output/$check.rpt

  # paths into and out of the lanes
  report_checks -path_delay $side -through $lane_inputs -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $output/${check}_into_lanes.rpt
  figure ${check}_into_lanes_wns_${mode}_${corner}_ps [worst_slack $output/${check}_into_lanes.rpt] 0 min
  report_checks -path_delay $side -through $lane_outputs -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $output/${check}_out_of_lanes.rpt
  figure ${check}_out_of_lanes_wns_${mode}_${corner}_ps [worst_slack $output/${check}_out_of_lanes.rpt] 0 min
}

finish flat_timing
