# The platform's clock wire is 51 ohm/um; the tree runs on M4 and M5.
set_wire_rc -clock -layer M5
# The lanes' clock pins come off their nets here and get their own trunk
# after the tree (lane_clock.tcl).
source [file join [file dirname [info script]] lane_clock.tcl]
lane_clock::detach
