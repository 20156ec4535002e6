# The max delay of every clk input raised by a margin (eco_vt.tcl), as the
# SDC that the session read gives it: each line of that SDC that sets a max
# input delay on clk is issued again with the margin added. A line of
# another layout, or an SDC with no such line, stops the stage.
proc eco_vt_raise_inputs {path margin} {
  set file [open $path]
  set raised 0
  set pattern {^set_input_delay (-?[0-9.]+) (-clock \[get_clocks \{clk\}\] -max -add_delay -reference_pin \[get_pins \{[^\}]*\}\] \[get_ports \{[^\}]*\}\])$}
  while {[gets $file line] >= 0} {
    if {![string match "set_input_delay *" $line] || ![string match "*get_clocks {clk}*-max*" $line]} {
      continue
    }
    if {![regexp $pattern $line -> delay rest]} {
      close $file
      utl::error FLW 605 "eco vt: can't read the clk input delay in $path: $line"
    }
    eval [list set_input_delay [expr {$delay + $margin}]] $rest
    incr raised
  }
  close $file
  if {!$raised} {
    utl::error FLW 606 "eco vt: no max input delay on clk in $path to raise"
  }
  return $raised
}
