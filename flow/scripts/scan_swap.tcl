# swap the registers of every scanned clock domain to their scan twins
# ASAP7's flow cannot run scan_replace, so each flop is rebuilt by odb under
# its own name with the same connections, and SE joins the scan enable port.
# SI stays open until scan_stitch.tcl orders the chains after placement.
source [file join [file dirname [info script]] scan_domains.tcl]

proc scan_swap {} {
  set block [ord::get_db_block]
  set database [ord::get_db]
  set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
    [$block findBTerm $::env(SCAN_ENABLE_PORT)] connect $enable_net
  }

  set registers [scan_registers]
  set swapped 0
  foreach {port index} $::env(SCAN_CHAINS) {
    if {![dict exists $registers $port]} {
      error "no register is clocked from $port"
    }
    foreach inst [dict get $registers $port] {
      set master_name [[$inst getMaster] getName]
      if {[string match SDF* $master_name]} {
        continue
      }
      if {![regexp {^DFF([HL])QN(x\d+_.*)$} $master_name -> edge rest]} {
        error "[$inst getName] ($master_name) has no scan twin"
      }
      set twin [$database findMaster "SDF${edge}${rest}"]
      if {$twin eq "NULL"} {
        error "SDF${edge}${rest} is not loaded for [$inst getName]"
      }

      set name [$inst getName]
      set connections {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block $twin $name]
      foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
      }
      [$inst findITerm SE] connect $enable_net
      incr swapped
    }
  }
  puts "scan swap: $swapped registers now scan flops"
}

scan_swap
