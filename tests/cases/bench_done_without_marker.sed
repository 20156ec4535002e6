s/res_done <= marker_taken && !marker_command && !probe_command && lane_empty/res_done <= lane_empty/
