# Settings of the timing repair on the routed top (eco.tcl). Routing reads
# routing.mk alone, so an edit here reruns only this stage and the final one.
include $(dir $(lastword $(MAKEFILE_LIST)))routing.mk

# Repair on the top swaps threshold flavours only (eco_vt.tcl): the kit's
# flavours of a cell share outline and pin shapes, so every wire stays as
# routed and no router runs. The full repair (ECO_REPAIR = 1: sizing,
# buffers, then the detailed router on the changed nets) costs a whole pass
# of the router over the 623 um die on the top, about 20 minutes an
# iteration at 29.7 GB (run top-eco-3). Its first trial extracted in the
# same session as the router, which then laid every net again (run
# top-route-4); the extraction now has a session of its own.
export ECO_REPAIR = vt
# The swaps move no wire, so the extracted slack stays true after them and
# the margin covers only the sign-off's own reading (equal to the stage's,
# -11.8 ps both, runs top-route-8 and top-signoff-7).
export ECO_VT_SETUP_MARGIN = 15
export ECO_VT_PASSES = 10
# The block's mean clock arrival, from which the port budgets count, lies
# this much (ps) after the top's own once the lanes' registers are counted
# (26.5 ps at SS, run top-route-11); the swaps are chosen with every clk
# input's max delay raised by it (eco_vt.tcl), so that the block meets its
# input budgets flat as well.
export ECO_VT_INPUT_MARGIN = 27
# A pin that stays over its slew limit after the swaps gets a buffer in a
# second round (eco.tcl, ECO_ROUND = 2), which routes only the changed nets.
# One pin stayed on top-route-8 (place14257/A, 358 ps, then 342 ps with its
# driver swapped): a 148 um net along the south strip.
export ECO_SLEW_ROUTE = 1

# Repair reads the extracted wires, so its margins only cover the nets that
# it changes, which it estimates on placement until they are routed.
export ECO_SETUP_MARGIN = 5
export ECO_SETUP_MOVES = sizeup,swap,buffer
export ECO_SETUP_PASSES = 4
export ECO_HOLD_MARGIN = 5
export ECO_MAX_BUFFER_PERCENT = 1
# slew repair reaches pins within this share (%) of their Liberty limit
export ECO_SLEW_MARGIN = 5
