# deliberate test fault: one link of scan chain 3 is cut, so the chain stops short of scan_out[3]
set source [expr {[info exists ::env(FAULT_IN)] ? $::env(FAULT_IN) : "build/flow/3_place.odb"}]
set target [expr {[info exists ::env(FAULT_OUT)] ? $::env(FAULT_OUT) : "build/checks/cut_chain.odb"}]
set chain 3
set links 10

read_db $source
set block [ord::get_db_block]
set scan_in [$block findBTerm "scan_in\[$chain\]"]
if {$scan_in eq "NULL"} {
  set scan_in [$block findBTerm "scan_in\\\[$chain\\\]"]
}

# follow the chain through port buffers and cut the scan input of a flop
# some links in
set net [$scan_in getNet]
set cut "NULL"
set link 0
while {$link < $links && $net ne "NULL"} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      set cut $iterm
      set next [[$inst findITerm Q] getNet]
      incr link
    } elseif {$pin eq "A" && [regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
      set next [[$inst findITerm X] getNet]
    }
  }
  set net $next
}
if {$cut eq "NULL"} {
  error "chain $chain has no scan flop to cut"
}
puts "cut chain $chain at [[$cut getInst] getName]/SCD"
$cut disconnect
write_db $target
