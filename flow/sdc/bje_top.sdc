set_units -time ps -capacitance fF

# The sign-off modes are func and shift, set by the mode files. The flow
# times func with scan_en free, so that repair also sees the shift paths.
if {![info exists top_mode]} {
  set top_mode flow
}

# clocks
if {$top_mode eq "shift"} {
  set core_period 10000
  set ring_period 10000
} else {
  set core_period 1000
  set ring_period 5000
}
set test_period 20000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tck -period $test_period [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# The flow repairs hold on estimated wires, and extraction then took up to
# 34 ps from the ring's return from lane 7 into the hub, whose capture clock
# runs 200 ps behind the lane's pin, and up to 14 ps from the stream inputs
# (runs top-route-5, top-signoff-4). The flow's own mode therefore repairs
# the ring clock's hold against a wider uncertainty (the ring clock has
# 5 ns for setup) and the inputs' hold against an earlier arrival.
# Sign-off's modes keep 8 ps and the budgets below.
if {$top_mode eq "flow"} {
  set_clock_uncertainty -hold 40 [get_clocks ring_clk]
  set input_min -15
} else {
  set input_min 0
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# modes
if {$top_mode eq "func"} {
  # Functional mode, memory BIST included, runs with scan shift off.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$top_mode eq "shift"} {
  # Shift mode holds scan_en high, so every scan flip-flop takes its scan
  # input and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set test [at_mean_arrival tck]
set scan_core [expr {0.2 * $core_period}]
set scan_ring [expr {0.2 * $ring_period}]
if {$top_mode eq "shift"} {
  set probe_budget $scan_core
  set build_budget $scan_core
  set result_budget $scan_core
  set ring_budget $scan_ring
} else {
  set probe_budget 450
  set build_budget 400
  set result_budget 550
  set ring_budget 2000
}
set test_budget 8000

# probe stream
set probe_inputs [get_ports {s_probe_tvalid s_probe_tdata[*] s_probe_tlast}]
set_input_delay {*}$core -max $probe_budget $probe_inputs
set_input_delay {*}$core -min $input_min $probe_inputs
set_output_delay {*}$core -max $probe_budget [get_ports s_probe_tready]
set_output_delay {*}$core -min 0 [get_ports s_probe_tready]

# build stream
set build_inputs [get_ports {s_build_tvalid s_build_tdata[*] s_build_tlast}]
set_input_delay {*}$core -max $build_budget $build_inputs
set_input_delay {*}$core -min $input_min $build_inputs
set_output_delay {*}$core -max $build_budget [get_ports s_build_tready]
set_output_delay {*}$core -min 0 [get_ports s_build_tready]

# result stream
set result_outputs [get_ports {m_result_tvalid m_result_tdata[*] m_result_tkeep[*] m_result_tlast}]
set_input_delay {*}$core -max $result_budget [get_ports m_result_tready]
set_input_delay {*}$core -min $input_min [get_ports m_result_tready]
set_output_delay {*}$core -max $result_budget $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max $ring_budget $ring_inputs
set_input_delay {*}$ring -min $input_min $ring_inputs
set_output_delay {*}$ring -max $ring_budget $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# tap, where tdo leaves on the falling edge of tck and is sampled on the rising one
set_input_delay {*}$test -max $test_budget [get_ports {tms tdi}]
set_input_delay {*}$test -min $input_min [get_ports {tms tdi}]
set_output_delay {*}$test -max $test_budget [get_ports tdo]
set_output_delay {*}$test -min 0 [get_ports tdo]

# scan, chains 0 to 8 on clk and chain 9 on ring_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core -max $scan_core $core_scan_inputs
set_input_delay {*}$core -min $input_min $core_scan_inputs
set_output_delay {*}$core -max $scan_core $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ring -max $scan_ring [get_ports {scan_in[9]}]
set_input_delay {*}$ring -min $input_min [get_ports {scan_in[9]}]
set_output_delay {*}$ring -max $scan_ring [get_ports {scan_out[9]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[9]}]
set_input_delay {*}$core -max $scan_core [get_ports scan_en]
set_input_delay {*}$core -min $input_min [get_ports scan_en]
if {$top_mode eq "flow"} {
  # scan_en changes only between shift and capture at the 100 MHz test
  # clock, so in the flow its fanout, into either clock domain, is bounded
  # by a shift period. Sign-off holds it constant in both modes.
  set_max_delay 10000 -from [get_ports scan_en]
}

# asynchronous resets
# Each reset gets a zero delay on its own clock, so that the input of its
# synchronizer counts as constrained. The bounds below replace the check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_input_delay 0 -clock tck [get_ports trst_n]
foreach reset {rst_n ring_rst_n trst_n} {
  # The reset is asynchronous at its pin and reaches only the first stage of
  # its synchronizer, or the TAP's clear pins, so it is bounded to one core cycle.
  set_max_delay 1000 -ignore_clock_latency -from [get_ports $reset]
  # An asynchronous reset has no hold relation to any clock.
  set_false_path -hold -from [get_ports $reset]
}

# clock crossings
foreach {launch capture} {clk ring_clk ring_clk clk clk tck tck clk} {
  # clk, ring_clk and tck are asynchronous. Every crossing ends in a
  # synchronizer, or in a register loaded only after a synchronized flag,
  # so the path is bounded to one core cycle instead of being timed.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  # Asynchronous clocks have no hold relation.
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
