source [file join [file dirname [info script]] .. measure figures.tcl]

# both corners at once, so that each port budget counts from the register
# nearest the mean clock arrival at either
set corners {ss ff}
define_corners {*}$corners
foreach corner $corners {
  foreach library [setting VIEWS_LIBS_[string toupper $corner] ""] {
    read_liberty -corner $corner $library
  }
}
read_db [input_file VIEWS_ODB ""]

proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner [input_file VIEWS_SPEF_[string toupper $corner] ""]
  }
}

read_parasitics
set clock_tree_built 1
set constraints [input_file VIEWS_MODE_SDC ""]
source $constraints
read_parasitics
set_propagated_clock [all_clocks]

set output [setting VIEWS_OUTPUT ""]
write_sdc -no_timestamp $output.written
set text [report_file $output.written]
file delete $output.written
foreach section {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate set_case_analysis
                 set_input_delay set_output_delay set_driving_cell set_load set_max_delay set_false_path} {
  if {![regexp -line "^$section " $text]} {
    puts "error: the constraints written from $constraints have no $section"
    exit 1
  }
}

# The written values are in the session's units, which write_sdc leaves
# unstated; the line ahead of them keeps a reader from taking them as ns.
set channel [open $output w]
puts $channel "# constraints of [file tail $constraints] as OpenSTA's write_sdc gives them on the final layout"
puts $channel "set_units -time [sta::unit_scale_abbreviation time]s -capacitance [sta::unit_scale_abbreviation capacitance]F"
puts -nonewline $channel $text
close $channel
puts "sdc [file tail $output] [regexp -all -line {^set_input_delay } $text] input delays [regexp -all -line {^set_output_delay } $text] output delays"
