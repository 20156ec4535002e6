# Settings from global routing on. The tree reads route.mk alone, so an
# edit here reruns only routing and the final stages.
include $(dir $(lastword $(MAKEFILE_LIST)))route.mk

# global routing
# The first global route (top-route-1) was 5.7% used but overflowed 2,748
# times, most in gcells of no capacity where nets turn into the lanes' M5
# pins just inside the abstract's blockage, east of the hub. Global
# routing may end with that congestion, and the detailed router makes those
# turns on the pins themselves.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
