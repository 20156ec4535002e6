# Settings from global routing on. The tree reads route.mk alone, so an
# edit here reruns only routing and the final stages.
include $(dir $(lastword $(MAKEFILE_LIST)))route.mk

# global routing
# The first global route (top-route-1) was 5.7% used but overflowed 2,748
# times, nearly all in gcells of no capacity where nets turn into the lanes'
# M5 pins just inside the abstract's blockage, east of the hub. The stock
# derating of 0.5 also took a quarter of the south strip's tracks. The
# router gets the strip's tracks back and leaves the pin turns, which the
# detailed router makes on the pins themselves, to the detailed router.
export ROUTING_LAYER_ADJUSTMENT = 0.2
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
