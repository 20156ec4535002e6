# deliberate bad inputs for the slew report reader of the threshold-swap ECO
# (flow/top/eco_vt_report.tcl). CASE selects one:
#   layout: tests/cases/top_eco_vt_slew_report.rpt, whose one violation is
#           written with units, a layout that the reader does not know
#   empty:  a report with no violation line while the checker counts 2
source flow/top/eco_vt_report.tcl
switch $::env(CASE) {
  layout {
    puts "case layout: [eco_vt_read_slew_report tests/cases/top_eco_vt_slew_report.rpt 1]"
  }
  empty {
    set file [file join $::env(CASE_DIR) empty_slew.rpt]
    set stream [open $file w]
    puts $stream "max slew"
    close $stream
    puts "case empty: [eco_vt_read_slew_report $file 2]"
  }
  default {
    error "unknown case $::env(CASE)"
  }
}
