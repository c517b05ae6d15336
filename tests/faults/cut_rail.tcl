# deliberate fault: the vias of one VDD rail removed, so that rail floats and the flow must stop at global placement
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set row [lindex [$block getRows] [expr {[llength [$block getRows]] / 2}]]
set row_box [$row getBBox]
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box yMin] >= [$row_box yMin] - 1000 && [$box yMax] <= [$row_box yMax] + 1000} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "removed $removed vias near row [$row getName]"
write_db $::env(FAULT_OUT)
