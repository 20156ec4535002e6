# the lane's slow Liberty and LEF from its floorplan, written apart from the
# flow's results (make lane-abstract-floorplan)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc

set_clock_latency -source 0 [all_clocks]
write_timing_model -scene slow $::env(VIEWS_DIR)/bje_lane_slow.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/bje_lane.lef
