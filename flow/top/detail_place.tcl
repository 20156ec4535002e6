source [file join [file dirname [info script]] paths.tcl]
report_worst_paths 3_5_place_dp_paths.rpt 5000
