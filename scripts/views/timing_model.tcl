source [file join [file dirname [info script]] .. measure figures.tcl]

read_libraries
read_db [input_file VIEWS_ODB ""]
set design [[ord::get_db_block] getName]
set parasitics [input_file VIEWS_SPEF ""]
read_spef $parasitics

# write_timing_model counts a clock port's driving cell into every arc, so
# the clock ports stay undriven here, as in the lane's flow mode.
namespace eval views {}
rename ::sta::set_drive_cell_cmd ::views::set_drive_cell_cmd
proc ::sta::set_drive_cell_cmd {library cell port args} {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    ::views::set_drive_cell_cmd $library $cell $port {*}$args
  }
}

# the flow's mode of the SDC, with scan_en free, as the lane's abstract is written
set clock_tree_built 1
source [input_file VIEWS_SDC ""]
read_spef $parasitics
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set library [setting VIEWS_LIBERTY ""]
set name [file rootname [file tail $library]]
write_timing_model -library_name $name -cell_name $design $library

set text [report_file $library]
foreach section [list "library \\($name\\)" "cell \\(\"?$design\"?\\)" {timing_type : setup_rising} {timing_type : hold_rising} {timing_type : rising_edge}] {
  if {![regexp $section $text]} {
    puts "error: $library has no $section"
    exit 1
  }
}
puts "liberty $name [regexp -all {timing\s*\(} $text] arcs"
