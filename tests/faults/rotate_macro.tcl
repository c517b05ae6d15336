# deliberate test bug: one log macro turned to R180, so its port 0 faces the north edge
set source [expr {[info exists ::env(FAULT_IN)] ? $::env(FAULT_IN) : "build/flow/3_place.odb"}]
set target [expr {[info exists ::env(FAULT_OUT)] ? $::env(FAULT_OUT) : "build/checks/rotated_macro.odb"}]

read_db $source
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *log* [$inst getName]]} {
    set status [$inst getPlacementStatus]
    set before [$inst getBBox]
    set x0 [$before xMin]
    set y0 [$before yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R180

    # turn it in place
    lassign [$inst getLocation] x y
    set after [$inst getBBox]
    $inst setLocation [expr {$x + $x0 - [$after xMin]}] [expr {$y + $y0 - [$after yMin]}]
    $inst setPlacementStatus $status
    puts "turned [$inst getName] to R180"
    break
  }
}
write_db $target
