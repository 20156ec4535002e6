source [file join [file dirname [info script]] figures.tcl]
set corner [setting MEASURE_CORNER slow]
set database [input_file LANE_ODB build/lane/results/asap7/bje_lane/base/6_final.odb]
set parasitics [input_file LANE_SPEF build/lane/results/asap7/bje_lane/base/6_final.spef]

read_libraries
read_db $database
source [input_file LANE_SDC flow/sdc/bje_lane_func.sdc]
read_spef $parasitics
check_annotation
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1

# sinks: flip-flops and SRAM clock pins
# A clock gate's own clock pin lies early in the tree by design, so its
# flip-flops count and the gate does not.
puts "method: measured late arrival of the rising edge at every sink, not report_clock_skew"
foreach clock {clk ring_clk} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    dict set arrivals [get_full_name $pin] [clock_arrival $pin]
  }
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name =~ *clk"] {
      if {$clock in [get_full_name [get_property $pin clocks]]} {
        dict set arrivals [get_full_name $pin] [clock_arrival $pin]
      }
    }
  }
  report_spread lane_skew_${clock}_${corner}_ps $arrivals 80
}

finish lane_skew
