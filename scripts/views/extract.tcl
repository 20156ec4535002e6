source [file join [file dirname [info script]] .. measure figures.tcl]

read_db [input_file VIEWS_ODB ""]
set block [ord::get_db_block]
set design [$block getName]

# via resistance in ohms, from the kit's setRC.tcl
# The extraction rules hold none, so the cut layers take the values that
# sign-off gives them.
set text [report_file [input_file VIEWS_RC $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]]
set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $text]
if {[llength $vias] != 24} {
  puts "error: expected 8 via resistances in the kit's setRC.tcl, found [expr {[llength $vias] / 3}]"
  exit 1
}
foreach {line layer kilohms} $vias {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000}]
}

# parasitics
# ASAP7 has one set of extraction rules, so every corner gets the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [input_file VIEWS_RCX_RULES $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules]
set spef_files [setting VIEWS_SPEF ""]
set first [lindex $spef_files 0]
file mkdir [file dirname $first]
write_spef $first
if {[catch {exec grep -c {^\*D_NET} $first} nets] || $nets == 0} {
  puts "error: $first holds no net"
  exit 1
}
foreach spef [lrange $spef_files 1 end] {
  file copy -force $first $spef
}
puts "spef $design $nets nets"

# netlist without the physical-only cells, as the flow writes it
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
set netlist [setting VIEWS_NETLIST ""]
write_verilog -remove_cells $physical $netlist
if {![regexp -line "^module $design " [report_file $netlist]]} {
  puts "error: $netlist has no module $design"
  exit 1
}

# abstract
set lef [setting VIEWS_LEF ""]
write_abstract_lef -bloat_occupied_layers $lef
set text [report_file $lef]

# write_abstract_lef blocks the die's bounding box on every layer. Where
# the die is not a rectangle, each blockage is cut back to the die's outline.
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [odb::Points_size $points] - 1} {incr index} {
  set point [odb::Points_get $points $index]
  lappend outline [format %.3f [ord::dbu_to_microns [$point getX]]] [format %.3f [ord::dbu_to_microns [$point getY]]]
}
if {[llength $outline] > 8} {
  set box [$block getDieArea]
  set corners [lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [ord::dbu_to_microns $dbu]}]
  set lines {}
  set count 0
  foreach line [split $text \n] {
    if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> indent x1 y1 x2 y2]
        && [lmap value [list $x1 $y1 $x2 $y2] {format %.3f $value}] eq $corners} {
      set line "${indent}POLYGON $outline ;"
      incr count
    }
    lappend lines $line
  }
  if {!$count} {
    puts "error: no blockage over the die's bounding box in $lef"
    exit 1
  }
  set text [join $lines \n]
  puts "lef $design outline of [expr {[llength $outline] / 2}] corners on $count layers"
}
set channel [open $lef w]
puts -nonewline $channel $text
close $channel

foreach section [list "MACRO $design" "PIN VDD" "PIN VSS" "USE POWER" "USE GROUND" "OBS"] {
  if {[string first $section $text] < 0} {
    puts "error: $lef has no $section"
    exit 1
  }
}
puts "lef $design [regexp -all -line {^  PIN } $text] pins"
