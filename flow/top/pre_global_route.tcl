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
