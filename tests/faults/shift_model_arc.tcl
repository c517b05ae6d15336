# deliberate test bug: the clock-to-output arcs of one output of a timing model made 1.0 ns later
set source $::env(FAULT_IN)
set target $::env(FAULT_OUT)
set shifted_pin seq_pattern_fail
set shift 1.0

set file [open $source]
set lines [split [read $file] \n]
close $file

set depth 0
set pin_depth -1
set type ""
set table ""
set changed 0
set edited {}
foreach line $lines {
  if {[regexp "^\\s*pin\\(\"$shifted_pin\"\\)" $line]} {
    set pin_depth $depth
  }
  if {$pin_depth >= 0} {
    if {[regexp {^\s*timing\(\)} $line]} {
      set type ""
    }
    regexp {timing_type\s*:\s*(\w+)} $line -> type
    regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
    if {$type in {rising_edge falling_edge} && $table in {cell_rise cell_fall} && [regexp {^\s*values\(|^\s*"} $line]} {
      set pieces [split $line \"]
      for {set index 1} {$index < [llength $pieces]} {incr index 2} {
        set numbers [lmap value [split [lindex $pieces $index] ,] {format %.5f [expr {[string trim $value] + $shift}]}]
        lset pieces $index [join $numbers ", "]
      }
      set line [join $pieces \"]
      incr changed
    }
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {[regexp {\}} $line] && $pin_depth >= 0} {
    set table ""
    if {$depth <= $pin_depth} {
      set pin_depth -1
    }
  }
  lappend edited $line
}
if {!$changed} {
  error "no arc of $shifted_pin found in $source"
}

set file [open $target w]
puts -nonewline $file [join $edited \n]
close $file
puts "$shifted_pin: $changed tables of its clock-to-output arcs made $shift ns later in $target"
