# setup at one corner on a placed database, with the sign-off constraints
# Run through the flow's make run with CORNERS naming one corner, REPORT_ODB
# and REPORT_SDC. Each worst path is summarised with its logic depth and the
# module that holds most of its cells.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)
foreach sdc $::env(REPORT_SDC) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "report: $::env(REPORT_ODB) at $::env(CORNERS)"
report_worst_slack -max
report_tns
report_worst_slack -min

puts "\nworst endpoints: slack, depth, module, start, end"
set seen {}
set listed 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path_end slack]
  if {$listed >= 30} {
    break
  }
  set cells {}
  set modules {}
  foreach point [lrange [get_property $path_end points] 0 end-1] {
    set name [get_full_name [get_property $point pin]]
    if {[string first / $name] < 0} {
      continue
    }
    set inst [file dirname $name]
    if {$inst ni $cells} {
      lappend cells $inst
      dict incr modules [file dirname $inst]
    }
  }
  set depth [llength $cells]
  set owner [lindex [lsort -stride 2 -index 1 -integer -decreasing $modules] 0]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set key [expr {[string first / $start] < 0 ? $start : $owner}]
  if {[dict exists $seen $key] && [dict get $seen $key] >= 3} {
    continue
  }
  dict incr seen $key
  incr listed
  puts [format "%8.1f %3d %-28s %s -> %s" $slack $depth $owner $start $end]
}

puts ""
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {fanout cap slew} -digits 1
