# Settings from global routing on. The tree reads route.mk alone, so an
# edit here reruns only routing and the final stages.
include $(dir $(lastword $(MAKEFILE_LIST)))route.mk

# global routing
# The floorplan stores the platform's derating of 0.25 in the database, and
# the hook lowers it where the south strip needs the tracks (run
# top-route-2). Global routing may still end with overflow, which the
# detailed router then clears or reports.
export PRE_GLOBAL_ROUTE_TCL = flow/top/pre_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# Repair at global route reaches for margins that cover what the detailed
# wires add. Run top-route-7 ended global route at +0.9 ps of setup and the
# routed, extracted top at -11.4 ps at SS (48 endpoints in the merge's
# select, run top-signoff-6), so setup is repaired here to 20 ps. Three of
# its four slew misses (0.324 to 0.341 ns against 0.32) were on nets that
# the slew repair here, at a margin of 20%, had passed: this stage's slew
# repair works to 30% below the limit. An ECO on the routed top costs a
# whole pass of the detailed router, about 25 minutes an iteration at
# 28 GB (run top-eco-3).
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 30
# longest wire between buffers, in um (pre_global_route.tcl)
export REPAIR_MAX_WIRE_LENGTH = 120

# detailed routing
# The first placement's routing took 2 h 45 min to its ninth iteration and
# 246 violations, each later iteration about five minutes for little gain
# (run top-route-2). The iterations are bounded so that the final stages and
# the sign-off run follow in the same working session; what the router
# leaves is in its report and in the sign-off run's routing check.
export DETAILED_ROUTE_END_ITERATION = 8
