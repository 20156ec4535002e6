set_units -time ps -capacitance fF

# The sign-off modes are func and shift, set by bje_lane_func.sdc and
# bje_lane_shift.sdc. The flow runs its own mode, which times func with
# scan_en left free, so that repair also sees the shift paths.
if {[info exists lane_mode]} {
  set mode $lane_mode
} elseif {[info exists ::env(LANE_SDC_MODE)]} {
  set mode $::env(LANE_SDC_MODE)
} else {
  set mode flow
}

# clocks
if {$mode eq "shift"} {
  set core_period 10000
  set ring_period 10000
} else {
  set core_period 1000
  set ring_period 5000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test mode
if {$mode eq "func"} {
  # scan_en is low in functional operation and during memory BIST
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # scan_en is held high while the chains shift
  set_case_analysis 1 [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]
# The flow's mode leaves the clock ports undriven, because the lane's timing
# views are written from it and write_timing_model would add the clock
# driver's delay to every arc.
if {$mode ne "flow"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# core clock interface
# Every lane input is registered at the pin and every output leaves a
# register at the pin. The top drives and samples them through one route
# register, so 600 ps of the period is left outside for its wire and register.
set core_inputs [get_ports {rst_n cmd_valid cmd_kind[*] cmd_data[*] res_credit bist_run}]
set core_outputs [get_ports {credit_return res_valid res_pair[*] res_done bist_done bist_fail[*]}]
if {$mode eq "shift"} {
  set core_budget [expr {0.2 * $core_period}]
} else {
  set core_budget 600
}
set_input_delay {*}$core_outside -max $core_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# ring interface
# The ring passes each lane in turn at 200 MHz, so the outside keeps 2.0 ns
# of the 5 ns for the wire to the neighbouring lane and its port register.
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
if {$mode eq "shift"} {
  set ring_budget [expr {0.2 * $ring_period}]
} else {
  set ring_budget 2000
}
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan interface
# Chain 0 shifts on clk and chain 1 on ring_clk. The top shifts from and to
# its own registers, so the outside takes 20% of each clock's period.
set_input_delay {*}$core_outside -max [expr {0.2 * $core_period}] [get_ports {scan_en scan_in[0]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in[0]}]
set_output_delay {*}$core_outside -max [expr {0.2 * $core_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$ring_outside -max [expr {0.2 * $ring_period}] [get_ports {scan_in[1]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$ring_outside -max [expr {0.2 * $ring_period}] [get_ports {scan_out[1]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[1]}]

# crossings
# clk and ring_clk are asynchronous, and every crossing between them goes
# through a synchronizer or a word held stable behind one. Bound the data to
# one core period so that a synchronized toggle never overtakes its word.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
# hold between asynchronous clocks has no fixed edge to check against
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# hold between asynchronous clocks has no fixed edge to check against
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
