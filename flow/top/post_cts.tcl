# Port budgets count from the tree's mean arrival, so the SDC is read again
# now that the tree exists, and timing is repaired against it.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
# The tree's own wire repair left single sinks up to 218 um from their
# driver; one ring_clk flop 147 um away read a clock slew of 131 ps at TT
# against 60 (run top-signoff-3). Long clock wires are split before the
# lanes' trunks are balanced, so the trunks see the final arrivals.
repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE_LENGTH)
# the lanes' clock trunks, balanced to the registers beside each lane
lane_clock::build
global_connect
estimate_parasitics -placement
repair_timing_helper
# the placement stage's DETAIL_PLACEMENT_ARGS, which this stage does not see
detailed_placement -max_displacement {150 150}
check_placement -verbose
report_clock_skew
report_worst_slack -max
report_worst_slack -min
