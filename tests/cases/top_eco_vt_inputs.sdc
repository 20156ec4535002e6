# a max input delay on clk in a layout that the ECO's input-margin reader
# does not know (-rise before -max); written for tests/cases/top_eco_vt_inputs.tcl
set_input_delay -15.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_sequencer/state[3]$_DFF_P_/CLK}] [get_ports {m_result_tready}]
set_input_delay 550.0000 -clock [get_clocks {clk}] -rise -max -add_delay -reference_pin [get_pins {u_sequencer/state[3]$_DFF_P_/CLK}] [get_ports {m_result_tready}]
