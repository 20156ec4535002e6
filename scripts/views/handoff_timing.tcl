source [file join [file dirname [info script]] .. measure figures.tcl]

set corners {ss ff}
define_corners {*}$corners
foreach corner $corners {
  foreach library [setting VIEWS_LIBS_[string toupper $corner] ""] {
    read_liberty -corner $corner $library
  }
}
set netlist [input_file VIEWS_NETLIST ""]
read_verilog $netlist
link_design bje_top
set lanes [get_cells -quiet u_lane_*]
if {[llength $lanes] != 8 || [get_property [lindex $lanes 0] is_hierarchical] != 1} {
  puts "error: $netlist does not hold the eight lanes as modules"
  exit 1
}

# constraints first, so that their loads are timed with the parasitics
set constraints [input_file VIEWS_SDC ""]
read_sdc $constraints
apply_derates

# This OpenSTA holds one SPEF a corner: each read_spef -corner replaces the
# corner's parasitics, so the lanes' reads would drop the top's. ASAP7 has
# one set of extraction rules, so the ss files annotate both corners once
# they are found equal to the ff ones.
foreach level {TOP LANE} {
  set slow [input_file VIEWS_${level}_SPEF_SS ""]
  set fast [input_file VIEWS_${level}_SPEF_FF ""]
  if {[catch {exec cmp -s $slow $fast}]} {
    puts "error: $slow and $fast differ, and each corner needs its own"
    exit 1
  }
}
read_spef $::env(VIEWS_TOP_SPEF_SS)
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(VIEWS_LANE_SPEF_SS)
}
check_annotation

# the checks that sign-off times beside setup and hold
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set rows {}
foreach {side check} {max setup min hold} {
  set row [list $check]
  foreach corner $corners {
    set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      puts "error: no $check path is timed at $corner"
      exit 1
    }
    set worst [lindex [lsort -real -index 0 [lmap end $ends {list [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]}]] 0]
    puts "worst $check $corner [format %.1f [lindex $worst 0]] at [lindex $worst 1]"
    report_checks -path_delay $side -corner $corner -format full_clock_expanded -digits 1
    lappend row [format %.1f [lindex $worst 0]]
  }
  lappend rows $row
}

set output [setting VIEWS_OUTPUT ""]
set channel [open $output w]
puts $channel "worst slack in ps of the hand-off views, func mode, written by scripts/views/handoff_timing.tcl in OpenSTA"
puts $channel "netlist [file tail $netlist] with the lanes as modules, each annotated with the lane's SPEF (flat across the hierarchy);"
puts $channel "the ss SPEF of each level annotates both corners, being the same as the ff one"
puts $channel "constraints [file tail $constraints], with the sign-off's 10% derate on the SRAM macros that have only a typical view"
puts $channel "max-side checks include recovery and clock gating, min-side removal and clock gating, as at sign-off"
puts $channel [format "%-6s %8s %8s" check SS FF]
foreach row $rows {
  puts $channel [format "%-6s %8s %8s" {*}$row]
}
close $channel

finish handoff_timing
