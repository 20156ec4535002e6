source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]
source [file join [file dirname [info script]] .. scripts place_gate.tcl]
