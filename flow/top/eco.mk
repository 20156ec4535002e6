# Settings of the timing repair on the routed top (eco.tcl). Routing reads
# routing.mk alone, so an edit here reruns only this stage and the final one.
include $(dir $(lastword $(MAKEFILE_LIST)))routing.mk

# Repair is off. On the routed top the detailed router did not keep the
# untouched nets' wires: after the stage changed 14 cells and stripped 34
# nets, its first iteration stood at 1,197,137 violations half-way (run
# top-route-4), although the same stage on the routed lane leaves every
# other net alone. The stage still extracts and reports the routed top.
export ECO_REPAIR = 0

# Repair reads the extracted wires, so its margins only cover the nets that
# it changes, which it estimates on placement until they are routed.
export ECO_SETUP_MARGIN = 5
export ECO_SETUP_MOVES = sizeup,swap,buffer
export ECO_SETUP_PASSES = 4
export ECO_HOLD_MARGIN = 5
export ECO_MAX_BUFFER_PERCENT = 1
