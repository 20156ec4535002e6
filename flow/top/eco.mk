# Settings of the timing repair on the routed top (eco.tcl). Routing reads
# routing.mk alone, so an edit here reruns only this stage and the final one.
include $(dir $(lastword $(MAKEFILE_LIST)))routing.mk

# Repair is off on the top. Its first trial extracted in the same session
# as the router, which then laid every net again (1,197,137 violations
# half-way through its first iteration, run top-route-4). With the
# extraction in a session of its own the stage kept every untouched net on
# the lane (run lane-eco-1), but it has not yet run on the top. The stage
# still extracts and reports the routed top.
export ECO_REPAIR = 0

# Repair reads the extracted wires, so its margins only cover the nets that
# it changes, which it estimates on placement until they are routed.
export ECO_SETUP_MARGIN = 5
export ECO_SETUP_MOVES = sizeup,swap,buffer
export ECO_SETUP_PASSES = 4
export ECO_HOLD_MARGIN = 5
export ECO_MAX_BUFFER_PERCENT = 1
# slew repair reaches pins within this share (%) of their Liberty limit
export ECO_SLEW_MARGIN = 5
