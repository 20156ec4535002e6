set failures 0

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc input_file {name default} {
  set path [setting $name $default]
  if {![file readable $path]} {
    puts "error: $name $path is missing"
    exit 1
  }
  return $path
}

# a max figure may not exceed its limit, a min figure may not fall below it
proc figure {name value limit {side max}} {
  if {$limit eq "none"} {
    set ok 1
  } elseif {$side eq "max"} {
    set ok [expr {$value <= $limit}]
  } else {
    set ok [expr {$value >= $limit}]
  }
  puts [format "figure %s %s limit %s %s" $name $value $limit [expr {$ok ? "PASS" : "FAIL"}]]
  if {!$ok} {
    incr ::failures
  }
}

proc finish {script} {
  if {$::failures} {
    puts "$script: $::failures figures fail"
    exit 1
  }
  puts "$script: pass"
}

proc read_libraries {} {
  set libraries [setting MEASURE_LIBS ""]
  if {![llength $libraries]} {
    puts "error: MEASURE_LIBS names no Liberty files"
    exit 1
  }
  foreach library $libraries {
    read_liberty $library
  }
}

# derates as at sign-off, with 10% on the macros that have only a typical view
proc apply_derates {} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64} {
    set cells [get_lib_cells -quiet */$macro]
    if {![llength $cells]} {
      puts "error: no Liberty cell $macro"
      exit 1
    }
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}

# every driver and load must carry parasitics, apart from the pins matched by MEASURE_UNANNOTATED
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set counts [regexp -all -line -inline {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $text]
  if {[llength $counts] != 6} {
    puts "error: can't read the parasitic annotation report"
    puts $text
    exit 1
  }
  set allowed [setting MEASURE_UNANNOTATED ""]
  set missing 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set excused 0
    foreach pattern $allowed {
      if {[string match $pattern $name]} {
        set excused 1
      }
    }
    if {!$excused} {
      puts "unannotated $name"
      incr missing
    }
  }
  figure unannotated_pins $missing 0
}

proc report_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# the late arrival of the rising clock edge, which is the latency, in ps
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    puts "error: no clock arrives at [get_full_name $pin]"
    exit 1
  }
  return [sta::time_sta_ui [$path arrival]]
}

# spread of the arrivals over a dict of pins, with the earliest and latest sinks
proc report_spread {name pins limit} {
  if {![dict size $pins]} {
    puts "error: $name has no sinks"
    exit 1
  }
  set ranked [lsort -real -stride 2 -index 1 $pins]
  lassign [lrange $ranked 0 1] early_pin early
  lassign [lrange $ranked end-1 end] late_pin late
  puts [format "sink %s earliest %.1f %s" $name $early $early_pin]
  puts [format "sink %s latest %.1f %s" $name $late $late_pin]
  puts [format "sinks %s %d" $name [dict size $pins]]
  figure $name [format %.1f [expr {$late - $early}]] $limit
}
