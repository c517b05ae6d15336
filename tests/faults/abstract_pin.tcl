# deliberate test bug: one pin of the abstract renamed, or moved to the opposite edge
set source $::env(FAULT_IN)
set target $::env(FAULT_OUT)
set kind $::env(FAULT_KIND)
set renamed seq_pattern_fail
set moved clk_cmp_out

set file [open $source]
set lines [split [read $file] \n]
close $file

set width ""
set pin ""
set changed 0
set edited {}
foreach line $lines {
  regexp {^\s*SIZE\s+(\S+)\s+BY} $line -> width
  regexp {^\s*PIN\s+(\S+)} $line -> pin
  if {$kind eq "rename" && [regexp "^(\\s*)(PIN|END) $renamed\$" $line -> indent word]} {
    set line "$indent$word ${renamed}_renamed"
    incr changed
  }
  if {$kind eq "move" && $pin eq $moved && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
    set line [format "%sRECT  %.3f %s %.3f %s ;" $indent [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2]
    incr changed
  }
  if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
    set pin ""
  }
  lappend edited $line
}
if {!$changed} {
  error "no line of the abstract was changed for $kind"
}

set file [open $target w]
puts -nonewline $file [join $edited \n]
close $file
puts "$kind: $changed lines changed in $target"
