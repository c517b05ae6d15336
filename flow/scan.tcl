set block [ord::get_db_block]
set band_height [ord::microns_to_dbu 15.0]

proc clock_pin {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm CLK_N]
  }
  return $pin
}

# edge of scan_clk on which a register takes data: a CLK_N pin and every
# inverter on the way back from its clock pin turn it over
proc inverted {net} {
  global inverted_cache
  set key [$net getId]
  if {![info exists inverted_cache($key)]} {
    set inverted_cache($key) 0
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {__(clk)?inv_} $master]} {
        set inverted_cache($key) [expr {![inverted [[$cell findITerm A] getNet]]}]
      } elseif {[regexp {__(clk)?buf_} $master]} {
        set inverted_cache($key) [inverted [[$cell findITerm A] getNet]]
      }
    }
  }
  return $inverted_cache($key)
}

proc falling_edge {inst} {
  set pin [clock_pin $inst]
  return [expr {([[$pin getMTerm] getName] eq "CLK_N") != [inverted [$pin getNet]]}]
}

# by name, first stages of synchronizers ahead of the rest
proc by_name {insts} {
  set first {}
  set rest {}
  foreach pair [lsort -dictionary -index 0 [lmap inst $insts {list [$inst getName] $inst}]] {
    lassign $pair name inst
    if {[string match *stage1_q* $name]} {
      lappend first $inst
    } else {
      lappend rest $inst
    }
  }
  return [concat $first $rest]
}

# registers by clock domain; in shift mode every one of them runs on scan_clk.
# The clock switch's own registers are kept apart by the clock that they run
# on in functional modes.
set domain_flops [dict create compare {} fabric {}]
set switch_flops [dict create tree {} osc_fall {} osc_rise {} pll_fall {} pll_rise {}]
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set ports [clock_ports [[clock_pin $inst] getNet]]
  if {[string match clock_switch.* [$inst getName]]} {
    if {"clk_pll" in $ports && "clk_osc" in $ports} {
      set group tree
    } elseif {"clk_osc" in $ports} {
      set group [expr {[falling_edge $inst] ? "osc_fall" : "osc_rise"}]
    } elseif {"clk_pll" in $ports} {
      set group [expr {[falling_edge $inst] ? "pll_fall" : "pll_rise"}]
    } else {
      error "clock switch register [$inst getName] runs on neither rate clock ($ports)"
    }
    dict lappend switch_flops $group $inst
    continue
  }
  set domain [expr {"clk_fab" in $ports ? "fabric" : "compare"}]
  dict lappend domain_flops $domain $inst
}

# The switch's registers form one segment in a fixed order, whatever the
# placement: the oscillator side, the PLL side, then its registers on the
# compare tree. The shift links across the rates are then compare tree to
# clk_osc, clk_osc to clk_pll and clk_pll to compare tree in every mode. The
# PLL side's falling-edge registers come last, so the link back into the tree
# leaves half a period before the tree's rising edge and cannot race it.
# Lockup latches go in front of the oscillator side, on the compare clock,
# which reaches them after the switch's own clocks, and in front of the PLL
# side's falling-edge registers, on their own clock.
set segment {}
foreach group {osc_fall osc_rise pll_rise pll_fall tree} {
  lappend segment {*}[by_name [dict get $switch_flops $group]]
}

# the segment goes into the compare chain nearest the clock entry pins
set entry_x 0
set entry_y 0
foreach port {clk_pll clk_osc scan_clk} {
  set box [[$block findBTerm $port] getBBox]
  incr entry_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr entry_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set entry_x [expr {$entry_x / 3}]
set entry_y [expr {$entry_y / 3}]
proc entry_distance {inst} {
  global entry_x entry_y
  lassign [$inst getLocation] x y
  return [expr {abs($x - $entry_x) + abs($y - $entry_y)}]
}

set report [open $::env(FLOW_DIR)/reports/scan_chains.txt w]
set chain 0
set switch_lines {}
foreach {domain chains} [list compare $scan_chains_cmp fabric $scan_chains_fab] {
  set parts [split_by_location [dict get $domain_flops $domain] $chains]
  set switch_part -1
  if {$domain eq "compare"} {
    set nearest {}
    foreach part $parts {
      lappend nearest [tcl::mathfunc::min {*}[lmap inst $part {entry_distance $inst}]]
    }
    set switch_part [lsearch -exact $nearest [tcl::mathfunc::min {*}$nearest]]
  }

  foreach part $parts {
    set holds_switch [expr {$chain == $switch_part}]

    # serpentine order in horizontal bands, falling-edge registers first so
    # that each holds a bit of its own
    set keyed {}
    foreach inst $part {
      lassign [$inst getLocation] x y
      set band [expr {$y / $band_height}]
      lappend keyed [list [expr {![falling_edge $inst]}] $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
      lappend order [lindex $item 3]
    }

    # A chain never ends on the first stage of a synchronizer, since the
    # scan-out port would then see a metastable register.
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![string match *stage1_q* [[lindex $order $index] getName]]} {
        break
      }
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    # switch segment after the register nearest the entry, never at either
    # end of the chain, so that both scan ports meet registers on the tree
    if {$holds_switch} {
      set keyed {}
      foreach inst [lrange $order 0 end-1] {
        if {![string match *stage1_q* [$inst getName]]} {
          lappend keyed [list [entry_distance $inst] $inst]
        }
      }
      set switch_after [lindex [lsort -integer -index 0 $keyed] 0 1]
      set order [linsert $order [expr {[lsearch -exact $order $switch_after] + 1}] {*}$segment]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    set previous_inst "NULL"
    set latches {}
    foreach inst $order {
      # a falling-edge register right after a rising-edge one would copy the
      # bit that its neighbour took half a period earlier
      # The latch is a load of the register before it in every mode, so that
      # register must not be the first stage of a synchronizer.
      if {$previous_inst ne "NULL" && ![falling_edge $previous_inst] && [falling_edge $inst]} {
        set launch_clock [clock_pin $previous_inst]
        if {[[$launch_clock getMTerm] getName] ne "CLK" || [string match *stage1_q* [$previous_inst getName]]} {
          error "no lockup latch can follow [$previous_inst getName]"
        }
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1] \
          "scan_lockup_${chain}_[llength $latches]"]
        [$latch findITerm D] connect $previous
        # shut while the rising register's clock is high, so the falling edge sees the old bit
        [$latch findITerm GATE_N] connect [$launch_clock getNet]
        set previous [odb::dbNet_create $block "[$latch getName]_q"]
        [$latch findITerm Q] connect $previous
        $latch setLocation {*}[$previous_inst getLocation]
        $latch setPlacementStatus PLACED
        lappend latches [$latch getName]
      }

      [$inst findITerm SCD] connect $previous
      set output [$inst findITerm Q]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_$chain\_[$inst getId]"]
      }
      set previous [$output getNet]
      set previous_inst $inst
    }

    # the scan-out port keeps its synthesized buffer, now fed by the chain
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    set buffer_input [$buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous

    set falling 0
    foreach inst $order {
      incr falling [falling_edge $inst]
    }
    puts $report [format "chain %2d %-7s %5d registers  first %s  last %s  falling %d  lockup %d" $chain $domain \
      [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName] $falling [llength $latches]]
    if {$holds_switch} {
      lappend switch_lines "clock switch: [llength $segment] registers in chain $chain after [$switch_after getName]" \
        "  order [join [lmap inst $segment {$inst getName}] { }]" "  lockup latches [join $latches { }]"
    }
    incr chain
  }
}
puts $report [join $switch_lines \n]
close $report

# supplies of the lockup latches
global_connect
