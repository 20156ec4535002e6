# The platform's clock wire is 51 ohm/um; the tree runs on M4 and M5.
set_wire_rc -clock -layer M5
