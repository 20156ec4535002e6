# Settings from the clock tree on. Placement reads config.mk alone, so an
# edit here reruns only the later stages.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# Each lane's clk pin is a sink whose Liberty gives the lane's own insertion
# delay, so the tree reaches the lane pins that much earlier than the top's
# registers, and the lanes' port registers line up with the route registers.
export PRE_CTS_TCL = flow/top/pre_cts.tcl
export POST_CTS_TCL = flow/top/post_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -obstruction_aware \
  -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
# longest clock wire between buffers after the tree, in um (post_cts.tcl)
export CLOCK_MAX_WIRE_LENGTH = 80

# repair margins, in ps
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# the lane's layout, merged into the top's GDS
export ADDITIONAL_GDS = $(TOP_LANE_GDS)
