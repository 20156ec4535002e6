# deliberate bad input: the lane constraints plus a delay on a port that the
# lane does not have, which the placement gate must reject
source flow/sdc/bje_lane.sdc
set_input_delay -clock clk -max 600 [get_ports res_ready]
