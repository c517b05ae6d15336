# deliberate test bug for the ECO's kept-wires check (flow/kept_wires.tcl):
# on a placed database, one standard cell's output net gets a met1 wire,
# and the cell is then moved by 10 um with that wire kept. The check must
# pass before the move and stop after it, naming the cell and the net.
set source [expr {[info exists ::env(FAULT_IN)] ? $::env(FAULT_IN) : "build/flow/3_place.odb"}]
source flow/kept_wires.tcl

read_db $source
set block [ord::get_db_block]
set met1 [[ord::get_db_tech] findLayer met1]
set victim ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
      set victim $inst
      break
    }
  }
  if {$victim ne ""} {
    break
  }
}
if {$victim eq ""} {
  error "fault: no placed cell with an unwired output net"
}
lassign [$victim getLocation] x y
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $met1 ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 2000}] $y
$encoder end
puts "fault: [$victim getName] ([$net getName]) has a met1 wire"

set places [cell_places]
check_kept_wires $places "fault, before the move"
$victim setLocation [expr {$x + 10000}] $y
puts "fault: [$victim getName] moved by 10 um"
if {![catch {check_kept_wires $places "fault, after the move"} message]} {
  error "fault: the kept-wires check passed a cell moved with its wire"
}
puts "fault: the check stopped: $message"
if {![string match "*1 cells moved with their wires kept: [$victim getName] ([$net getName])*" $message]} {
  error "fault: the check stopped without naming [$victim getName] and [$net getName]"
}
puts "the kept-wires check caught the moved cell"
