# Reads the pins over their slew limit from report_check_types -max_slew
# -violators (eco_vt.tcl). Every line that reports a violation must be read:
# a line marked VIOLATED in another layout, or a report that gives no pin
# while the checker counts violations, stops the stage.
proc eco_vt_read_slew_report {file violations} {
  set pins {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[string first VIOLATED $line] < 0} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} [string trimright $line] -> pin]} {
      close $stream
      utl::error FLW 603 "eco vt: cannot read the slew report's line '$line'"
    }
    lappend pins $pin
  }
  close $stream
  if {$violations > 0 && [llength $pins] == 0} {
    utl::error FLW 604 "eco vt: the checker counts $violations slew violations, and $file names no pin"
  }
  return $pins
}
