source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]

# scan output buffers
# The flow buffers the ports before the chains exist, when scan_out is still
# tied off, so each chain's last flip-flop would drive its port directly.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach {port index} $::env(SCAN_CHAINS) {
  set out_term [$block findBTerm "$::env(SCAN_OUT_PORT)\[$index\]"]
  set net [$out_term getNet]
  set driver [scan_driver $net]
  if {$driver ne "" && [scan_is_buffer [$driver getInst]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  $out_term disconnect
  $out_term connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set pin_box [[lindex [$out_term getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] + round(1.08 * [$block getDbUnitsPerMicron])}]
  $buffer setPlacementStatus PLACED
  puts "scan chain $index: buffer [$buffer_master getName] before [$out_term getName]"
}
global_connect

source [file join [file dirname [info script]] .. scripts place_gate.tcl]
