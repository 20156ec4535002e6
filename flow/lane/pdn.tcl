# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The supply pins are the M6 straps, where the top's M7 straps land. M3, M4
# and M6 take the widths of the kit's wide power via rules. M3 pairs every
# 2.7 um keep the rails' runs short beside the macros and under the dense
# rows at the pins. Their offset keeps every strap clear of the rows' ends
# (x 0.864, 11.394, 19.764 um and their mirrors), where a via would sit on
# the end of a rail. The grid trims an M4 strap flush with its last M3
# strap, so V3 arrays take three cuts, which keeps each cut inside the M4.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.234 -spacing 0.342 -pitch 2.7 -offset 0.253
add_pdn_stripe -grid core -layer M4 -width 0.216 -spacing 0.264 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M4} -max_columns 3
add_pdn_connect -grid core -layers {M4 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros
# Their VDD and VSS run on M4 across the whole macro, and each SRAM draws
# up to 10 mA through them. M5 pairs every 1.056 um over the macro take every
# rail through V4 close to where the macro draws its current and land on
# each M6 strap through V5. The first pair clears the rails' west ends so
# that every crossing gets its via.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $macro_masters} {
    lappend macro_masters $master
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.056 -offset 0.2
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
