# deliberate test bug: the leaf clock buffer with the most register loads is swapped to clkbuf_1
set source [expr {[info exists ::env(FAULT_IN)] ? $::env(FAULT_IN) : "build/flow/6_final.odb"}]
set target [expr {[info exists ::env(FAULT_OUT)] ? $::env(FAULT_OUT) : "build/checks/weak_clock_buffer.odb"}]
set weak_master sky130_fd_sc_hd__clkbuf_1

read_db $source
set block [ord::get_db_block]

# a leaf drives register clock pins and nothing else
set leaf "NULL"
set most 0
foreach inst [$block getInsts] {
  if {![string match *__clkbuf_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ni {CLK CLK_N}} {
      set loads 0
      break
    }
    incr loads
  }
  if {$loads > $most} {
    set leaf $inst
    set most $loads
  }
}
if {$leaf eq "NULL"} {
  error "no leaf clock buffer found"
}

set was [[$leaf getMaster] getName]
$leaf swapMaster [[ord::get_db] findMaster $weak_master]
puts "weakened [$leaf getName] from $was to $weak_master, $most register loads"
write_db $target
