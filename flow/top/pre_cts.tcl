# The tree runs on M4 and M5. With the platform's M5 values (19.3 ohm and
# 0.172 fF a micron) the lane feeds were balanced on wires that extract at
# 21.2 ohm and 0.121 fF a micron on the trunks, so each 90 um trunk segment
# came about 10 ps sooner than estimated and the far lanes' feeds up to 41 ps
# early (run top-cts-1, read on top-route-9's extraction). The tree and its
# balance use the extracted values (kohm and fF a micron, the Liberty units).
set_wire_rc -clock -resistance 0.0212 -capacitance 0.121
# The lanes' clock pins come off their nets here and get their own trunk
# after the tree (lane_clock.tcl).
source [file join [file dirname [info script]] lane_clock.tcl]
lane_clock::detach
