# deliberate bad inputs for the input-margin reader of the threshold-swap ECO
# (flow/top/eco_vt_inputs.tcl). CASE selects one:
#   layout: tests/cases/top_eco_vt_inputs.sdc, whose one max input delay on
#           clk is written with -rise, a layout that the reader does not know
#   none:   an SDC with input delays on ring_clk and tck and none on clk
source flow/top/eco_vt_inputs.tcl
switch $::env(CASE) {
  layout {
    puts "case layout: [eco_vt_raise_inputs tests/cases/top_eco_vt_inputs.sdc 27]"
  }
  none {
    set file [file join $::env(CASE_DIR) inputs_none.sdc]
    set stream [open $file w]
    puts $stream {set_input_delay 2000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_registers/r/CLK}] [get_ports {ring_in_data[0]}]}
    puts $stream {set_input_delay 8000.0000 -clock [get_clocks {tck}] -max -add_delay -reference_pin [get_pins {u_tap/r/CLK}] [get_ports {tdi}]}
    close $stream
    puts "case none: [eco_vt_raise_inputs $file 27]"
  }
  default {
    error "unknown case $::env(CASE)"
  }
}
