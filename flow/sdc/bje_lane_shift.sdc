set lane_mode shift
source flow/sdc/bje_lane.sdc
