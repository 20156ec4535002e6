# ps, the lower edges of the endpoint slack bins after the first
set slack_edges {-100 -50 -20 -10 0 10 20 50 100 200 500 1000}

# the worst paths over every path group, one an endpoint
proc report_worst_paths {side count path title} {
  set ends {}
  foreach end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1] {
    lappend ends [list [sta::time_sta_ui [$end slack]] $end]
  }
  if {![llength $ends]} {
    puts "error: no path is timed for $side in $title"
    exit 1
  }
  set worst [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]]

  set options {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
  sta::parse_report_path_options report_checks options full 0
  sta::redirect_file_begin $path
  sta::report_line "$title: the [llength $worst] worst [dict get {max setup min hold} $side] paths, recovery, removal and clock gating included"
  sta::report_path_ends [lmap pair $worst {lindex $pair 1}]
  sta::redirect_file_end

  set reported [regexp -all -line {^\s*-?[0-9.]+\s+slack \((MET|VIOLATED)\)} [report_file $path]]
  if {$reported != [llength $worst]} {
    puts "error: $path reports $reported slacks for [llength $worst] paths"
    exit 1
  }
  return [lindex $worst 0 0]
}

# slack of every timed endpoint, in ps; unconstrained ones are left out
proc endpoint_slacks {side} {
  set slacks {}
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      lappend slacks $slack
    }
  }
  if {![llength $slacks]} {
    puts "error: no endpoint has a $side slack"
    exit 1
  }
  return $slacks
}

proc endpoint_summary {side} {
  set slacks [endpoint_slacks $side]
  set missed [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]
  return [list [llength $missed] [llength $slacks] [tcl::mathop::+ 0 {*}$missed]]
}

proc report_histogram {path title} {
  set edges $::slack_edges
  set bins [list "< [lindex $edges 0]"]
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    lappend bins "$low to $high"
  }
  lappend bins ">= [lindex $edges end]"
  set columns {}
  foreach side {max min} {
    set counts [lrepeat [llength $bins] 0]
    foreach slack [endpoint_slacks $side] {
      set bin 0
      foreach edge $edges {
        if {$slack >= $edge} {
          incr bin
        }
      }
      lset counts $bin [expr {[lindex $counts $bin] + 1}]
    }
    lappend columns $counts
  }
  set channel [open $path w]
  puts $channel "$title: timed endpoints by slack, ps"
  puts $channel [format "%-14s %8s %8s" bin setup hold]
  foreach bin $bins setup [lindex $columns 0] hold [lindex $columns 1] {
    puts $channel [format "%-14s %8d %8d" $bin $setup $hold]
  }
  puts $channel [format "%-14s %8d %8d" total [tcl::mathop::+ {*}[lindex $columns 0]] [tcl::mathop::+ {*}[lindex $columns 1]]]
  close $channel
}
