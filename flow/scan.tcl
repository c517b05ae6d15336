set block [ord::get_db_block]
set band_height [ord::microns_to_dbu 15.0]

# registers by clock domain; in shift mode every one of them runs on scan_clk
set domain_flops [dict create compare {} fabric {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sky130_fd_sc_hd__sdf* [$master getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    set clock [$inst findITerm CLK_N]
  }
  set domain [expr {"clk_fab" in [clock_ports [$clock getNet]] ? "fabric" : "compare"}]
  dict lappend domain_flops $domain $inst
}

set report [open $::env(FLOW_DIR)/reports/scan_chains.txt w]
set chain 0
foreach {domain chains} [list compare $scan_chains_cmp fabric $scan_chains_fab] {
  foreach part [split_by_location [dict get $domain_flops $domain] $chains] {
    # serpentine order in horizontal bands, registers on the falling edge
    # first so that no bit is skipped at the change of edge. The switch's own
    # rising-edge registers sit on short branches beside the entry, about
    # 1.5 ns ahead of the compare tree, so they go last: a link from them into
    # the compare tree would race in shift. Its clk_osc registers come before
    # its clk_pll registers whatever the placement, so that the shift paths
    # across the rates are always compare clock to clk_osc, clk_osc to clk_pll
    # and clk_pll to the scan-out port, as the mode constraints bound them.
    set keyed {}
    foreach inst $part {
      lassign [$inst getLocation] x y
      set band [expr {$y / $band_height}]
      set edge_rank 1
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL"} {
        set edge_rank 0
      } else {
        set ports [clock_ports [$clock getNet]]
        if {$domain eq "compare" && !("clk_pll" in $ports && "clk_osc" in $ports)} {
          set edge_rank [expr {"clk_osc" in $ports ? 2 : 3}]
        }
        foreach iterm [[$clock getNet] getITerms] {
          if {[$iterm isOutputSignal] && [string match *inv* [[[$iterm getInst] getMaster] getName]]} {
            set edge_rank 0
          }
        }
      }
      lappend keyed [list $edge_rank $band [expr {$band % 2 ? -$x : $x}] $inst]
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

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set output [$inst findITerm Q]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_$chain\_[$inst getId]"]
      }
      set previous [$output getNet]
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

    puts $report [format "chain %2d %-7s %5d registers  first %s  last %s" $chain $domain [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain
  }
}
close $report
