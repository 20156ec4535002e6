# stands in for the routed netlist and SPEF while only placed databases exist
read_db $::env(ESTIMATE_ODB)
foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

file mkdir [file dirname $::env(ESTIMATE_SPEF)]
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)

# physical-only cells are left out, as the flow's final netlist does
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ESTIMATE_VERILOG)
