# deliberate fault: one prefetch macro moved onto the other, so the flow must stop at global placement
read_db $::env(FAULT_IN)
set prefetch {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *prefetch* [$inst getName]]} {
    lappend prefetch $inst
  }
}
lassign $prefetch moved other
lassign [$other getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + [ord::microns_to_dbu 100.0]}] $y
$moved setPlacementStatus FIRM
puts "moved [$moved getName] onto [$other getName]"
write_db $::env(FAULT_OUT)
