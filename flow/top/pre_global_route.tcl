# The south strip is the only way from the hub to lanes 3 to 7, and the
# platform's flat derating of 0.25, which the floorplan stores in the
# database, left it short of tracks (run top-route-1). With the strip at
# 24 um, 0.15 everywhere below M4 left 6% of M2 in use at global route but
# the detailed router's first pass with 10,166 shorts and end-of-line
# misses on M2 (run top-place-6): M2 is where every cell pin is reached, so
# it is derated more and the wiring moves up.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M7 0.10

# Timing repair at global route. With the tree of run top-place-7, whose
# own spread was 341 ps, the hold repair there ran 140 iterations without
# moving the worst endpoint and was stopped. Setup is repaired in full, as
# the flow does, and hold for at most two passes over its failing endpoints
# (a bound on iterations does not reach the hold repair: a trial passed its
# 60), so the stage ends; the hold misses left are reported by the stage
# and go to the routed database.
set ::hold_repair_passes 2
# The setup repair here keeps every buffer. In run top-route-7 it removed
# place14039, which the slew repair just before had left halfway along the
# net to u_route_6/lane_res_credit; the net then ran 210 um from one BUFx4f,
# and the sign-off read 0.365 ns of slew at the register against 0.32 (run
# top-signoff-6). Nothing checks slew again after this repair.
#
# The long-wire repair runs first again, on the placement that the flow has
# just legalized. After one pass, two wire buffers of the ring_rst_n chain
# stood 243 um apart and the next pin read 435 ps of slew (run top-cts-1);
# the second pass found both slew misses and put 17 buffers on 15 nets, and
# no pin was then over the limit.
proc repair_timing_helper {args} {
  repair_design_helper
  set margins [list -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)]
  log_cmd repair_timing -setup {*}$margins -repair_tns 100 -skip_buffer_removal {*}$args -verbose
  log_cmd repair_timing -hold {*}$margins -max_passes $::hold_repair_passes {*}$args -verbose
}

# Long nets are split into segments of at most REPAIR_MAX_WIRE_LENGTH um.
# The estimate here has no coupling, and the nets along the south strip,
# where every wire from the hub to lanes 3 to 7 runs side by side, read up
# to 37% more capacitance once extracted (run top-route-8). Each slew miss
# after routing was on such a net, 140 to 150 um from a BUFx3 or INVx3.
proc repair_design_helper {} {
  set arguments [list -verbose -max_wire_length $::env(REPAIR_MAX_WIRE_LENGTH)]
  append_env_var arguments CAP_MARGIN -cap_margin 1
  append_env_var arguments SLEW_MARGIN -slew_margin 1
  log_cmd repair_design {*}$arguments
}
