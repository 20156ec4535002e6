set ::env(MEASURE_IDEAL_CLOCKS) 0
source [file join [file dirname [info script]] flat_design.tcl]
sta::find_timing_cmd 1
puts "method: measured late arrival of the rising edge at every sink, not report_clock_skew"

foreach clock {clk ring_clk} {
  set registers {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    dict set registers [get_full_name [get_cells -of_objects $pin]] $pin
  }

  # the top's own registers
  set arrivals {}
  dict for {name pin} $registers {
    if {![string match u_lane_* $name]} {
      dict set arrivals [get_full_name $pin] [clock_arrival $pin]
    }
  }
  set top_count [dict size $arrivals]

  # registers at the lane pins, in this clock's domain
  foreach pin [get_pins u_lane_*/*] {
    if {[get_name $pin] in {clk ring_clk scan_en}} {
      continue
    }
    set lane [get_full_name [get_cells -of_objects $pin]]
    if {[get_property $pin direction] eq "input"} {
      set cells [get_fanout -from $pin -endpoints_only -only_cells -flat]
    } else {
      set cells [get_fanin -to $pin -startpoints_only -only_cells -flat]
    }
    foreach cell $cells {
      set name [get_full_name $cell]
      if {[string match $lane/* $name] && [dict exists $registers $name]} {
        set clock_pin [dict get $registers $name]
        dict set arrivals [get_full_name $clock_pin] [clock_arrival $clock_pin]
      }
    }
  }
  puts "registers $clock top $top_count lane pins [expr {[dict size $arrivals] - $top_count}]"
  report_spread hierarchy_skew_${clock}_${mode}_${corner}_ps $arrivals 100
}

finish flat_skew
