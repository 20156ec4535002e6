set lane_mode func
source flow/sdc/bje_lane.sdc
