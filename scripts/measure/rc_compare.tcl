# Wire capacitance of the top's nets as global route estimates it, against
# the sign-off's extraction of the routed top (its SS SPEF), on every 17th
# signal net and on the nets named in RC_COMPARE_NETS. Run through the
# flow's 'run' target on the top's build with RUN_SCRIPT set to this file,
# COMPARE_SPEF to the sign-off's parasitics/SS.spef and COMPARE_OUT to the
# output, one line a net: name, estimated and extracted wire capacitance
# (fF). The global route is laid again here with the stage's own layer
# adjustments, since a database keeps no global route to estimate from.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source [file join [file dirname [info script]] .. .. flow top pre_global_route.tcl]
global_route -allow_congestion
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set named [expr {[info exists ::env(RC_COMPARE_NETS)] ? $::env(RC_COMPARE_NETS) : {}}]
set names {}
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
    continue
  }
  incr count
  if {$count % 17 == 0 || [$net getName] in $named} {
    lappend names [$net getName]
  }
}

# report_net gives a range over the corners; the first figure is kept
proc wire_cap {name} {
  sta::redirect_string_begin
  report_net -digits 5 $name
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+(?:e[-+]?[0-9]+)?)} $text -> cap]} {
    puts "error: no wire capacitance for $name in: $text"
    exit 1
  }
  return $cap
}

set estimated [dict create]
foreach name $names {
  dict set estimated $name [wire_cap $name]
}
read_spef $::env(COMPARE_SPEF)
set out [open $::env(COMPARE_OUT) w]
foreach name $names {
  puts $out "$name [dict get $estimated $name] [wire_cap $name]"
}
close $out
puts "rc_compare: [llength $names] nets written to $::env(COMPARE_OUT)"
