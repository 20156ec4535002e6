# prints the sources of a top module, packages first, leaving out the
# hardened blocks named after it, which synthesis takes from their Liberty
set blocks [lassign $argv top folder]

set defined {}
foreach path [lsort [glob -directory $folder *.sv]] {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text {} text
  foreach {match kind name} [regexp -all -inline -line {^\s*(module|package)\s+(\w+)} $text] {
    dict set defined $name [list $kind $path]
  }
  set words($path) [lsort -unique [regexp -all -inline {\w+} $text]]
}

set needed [list $top]
for {set index 0} {$index < [llength $needed]} {incr index} {
  set name [lindex $needed $index]
  if {![dict exists $defined $name]} {
    puts stderr "no source defines $name"
    exit 1
  }
  foreach word $words([lindex [dict get $defined $name] 1]) {
    if {[dict exists $defined $word] && $word ni $needed && $word ni $blocks} {
      lappend needed $word
    }
  }
}

set packages {}
set modules {}
foreach name $needed {
  lassign [dict get $defined $name] kind path
  if {$kind eq "package"} {
    lappend packages $path
  } else {
    lappend modules $path
  }
}
puts [join [concat [lsort -unique $packages] [lsort -unique $modules]] " "]
