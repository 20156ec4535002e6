# Worst setup paths for the run record, one row for each group of paths that
# differ only in bit indices: slack, endpoints, cells and logic levels (of the
# worst path), start, end and modules.
proc report_worst_paths {name count} {
  set groups {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set key [regsub -all {\[\d+\]} "$start $end" {[*]}]
    if {[dict exists $groups $key]} {
      dict set groups $key endpoints [expr {[dict get $groups $key endpoints] + 1}]
      continue
    }
    set cells 0
    set logic 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      incr cells
      if {![regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr logic
      }
    }
    set modules {}
    foreach pin [list $start $end] {
      set parts [split $pin /]
      lappend modules [expr {[llength $parts] > 2 ? [join [lrange $parts 0 end-2] /] : "bje_top"}]
    }
    dict set groups $key [dict create slack [get_property $path_end slack] endpoints 1 cells $cells \
      logic $logic start $start end $end modules [join [lsort -unique $modules] " -> "]]
  }

  set file [open [file join $::env(REPORTS_DIR) $name] w]
  puts $file [format "%9s %6s %5s %5s  %-44s %-44s %s" slack ends cells logic startpoint endpoint modules]
  dict for {key row} $groups {
    dict with row {
      puts $file [format "%9.1f %6d %5d %5d  %-44s %-44s %s" $slack $endpoints $cells $logic $start $end $modules]
    }
  }
  close $file
}
