# the first scan flop that sits between two others on a chain, with its
# driving net and the SI pin of the flop after it
proc middle_scan_flop {block {port ""}} {
  foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
      continue
    }
    if {$port ne "" && [scan_clock_port [$inst findITerm CLK]] ne $port} {
      continue
    }
    set input_net [$scan_input getNet]
    set output_net [[$inst findITerm QN] getNet]
    if {$output_net eq "NULL"} {
      continue
    }
    set next ""
    foreach iterm [$output_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next $iterm
      }
    }
    set previous ""
    foreach iterm [$input_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "QN"} {
        set previous $iterm
      }
    }
    if {$next ne "" && $previous ne ""} {
      return [list $inst $input_net $next]
    }
  }
  error "no scan flop sits between two others"
}
