# Port budgets count from the tree's mean arrival, so the SDC is read again
# now that the tree exists, and timing is repaired against it.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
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
