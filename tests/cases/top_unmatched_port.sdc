# deliberate bad input: the top's flow constraints with one port name that
# matches nothing; the placement gate must reject it
source flow/sdc/bje_top.sdc
set_input_delay 0 -clock tck [get_ports tdi_missing]
