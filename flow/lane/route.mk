# Settings from the clock tree on. Placement reads config.mk alone, so an
# edit here reruns only the later stages.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# The tree starts at the clk and ring_clk pins on the south edge. Leaves
# gather at most 16 flip-flops within 20 um, so that the last buffer stands
# beside its registers, and the SRAMs join the nearest leaf after the tree.
export PRE_CTS_TCL = $(LANE_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(LANE_FLOW)/post_cts.tcl
export LANE_FLOW_SDC = $(SDC_FILE)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1

# repair margins, in ps
# Hold inside a lane reads a few ps worse in flat timing than alone: with a
# margin of 10 the routed lane kept +3.7 ps at FF alone (run lane-signoff-4)
# and -0.4 ps inside the top's flat timing of the hand-off views (run
# top-signoff-5), a FIFO write address into its SRAM. Routing and extraction
# took about 6 ps of the margin, and the top takes 4 more.
export HOLD_SLACK_MARGIN = 16
export SETUP_SLACK_MARGIN = 0

# the SRAMs' own leaf buffers
# After routing, the registers spread from 246 to 299 ps at SS, about 25 ps
# either side of a point 42 ps past their latest estimate of 230 ps, less the
# SRAM pins' own mean shift of +14 ps (runs lane-route-1 and this tree's
# estimate), so the SRAMs aim 25 ps past the latest register.
export MACRO_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export MACRO_CLOCK_RELAY = BUFx12_ASAP7_75t_L
export MACRO_CLOCK_OFFSET_PS = 25
export MACRO_CLOCK_TOLERANCE_PS = 10
