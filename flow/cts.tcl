source flow/config.tcl
source flow/lib.tcl

# The tree and the repairs run in sessions of their own, because the sdc read
# again in the tree's session left clk_pll on the compare registers. After the
# electrical repair, setup and hold are repaired one mode at a time, each
# mode alone in its session, since with every mode loaded the port budgets
# fell back to the ideal clock edge. A mode's constraints are read again once
# the tree has parasitics, so that the port budgets count from the mean clock
# arrival that the tree gives.
set repair [info exists ::env(CTS_REPAIR)]
set steps {design 4_1_tree fast 4_2_design slow 4_3_fast shift 4_4_slow final 4_5_shift report 4_1_tree check 4_cts}
if {$repair} {
  set step $::env(CTS_REPAIR)
  read_db $::env(FLOW_DIR)/[dict get $steps $step].odb
  set ::clock_tree_built 1
  set modes [expr {$step in {fast slow shift} ? $step : ($step eq "check" ? $::env(CTS_MODE) : {fast slow shift})}]
  read_timing_corners $modes
} else {
  read_db $::env(FLOW_DIR)/3_place.odb
  read_timing_corners
}
set block [ord::get_db_block]
set library [ord::get_db]

set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding

# latest rising clock arrival at a pin, by scene and clock. every clock here
# rises at time zero
proc rise_arrivals {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} {
      set key [list $scene $clock]
      set time [$path arrival]
      if {![dict exists $found $key] || $time > [dict get $found $key]} {
        dict set found $key $time
      }
    }
  }
  $paths finish
  return $found
}

# latency and skew of every clock in each mode at ss. report_clock_latency
# pairs the earliest early arrival with the latest late one, so the late
# arrival at every register clock pin and at clk_cmp_out is listed too
proc report_clock_tree {stage} {
  set report $::env(FLOW_DIR)/reports/${stage}_clocks.txt
  sta::redirect_file_begin $report
  foreach scene {fast slow shift} {
    puts "\nscene $scene"
    report_clock_latency -scenes $scene -digits 3
  }
  sta::redirect_file_end

  sta::worst_slack_cmd max
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    dict for {key time} [rise_arrivals $pin] {
      dict lappend sinks $key $time
    }
  }
  set block [ord::get_db_block]
  set port_buffer [[lindex [[[$block findBTerm clk_cmp_out] getNet] getITerms] 0] getInst]
  set port_pin [get_pins [$port_buffer getName]/X]
  set file [open $report a]
  puts $file "\nlate arrival at the register clock pins, ns"
  puts $file [format "%-6s %-12s %6s %7s %7s %7s %7s %7s %7s" scene clock sinks min p5 median p95 max spread]
  foreach key [lsort [dict keys $sinks]] {
    lassign $key scene clock
    if {$scene ni {fast slow shift}} {
      continue
    }
    set times [lsort -real [dict get $sinks $key]]
    set count [llength $times]
    puts $file [format "%-6s %-12s %6d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" $scene $clock $count \
      [expr {1e9 * [lindex $times 0]}] [expr {1e9 * [lindex $times [expr {$count / 20}]]}] \
      [expr {1e9 * [lindex $times [expr {$count / 2}]]}] [expr {1e9 * [lindex $times [expr {$count * 19 / 20}]]}] \
      [expr {1e9 * [lindex $times end]}] [expr {1e9 * ([lindex $times end] - [lindex $times 0])}]]
  }
  puts $file "\nlate arrival at clk_cmp_out"
  dict for {key time} [rise_arrivals $port_pin] {
    lassign $key scene clock
    if {$scene in {fast slow shift}} {
      puts $file [format "%-6s %-12s %7.3f" $scene $clock [expr {1e9 * $time}]]
    }
  }
  close $file
}

# latest rising arrival at ss in fast mode of either tree's clock
proc tree_arrival {pin} {
  set latest -1
  dict for {key time} [rise_arrivals $pin] {
    lassign $key scene clock
    if {$scene eq "fast" && $clock in {clk_cmp clk_fab}} {
      set latest [expr {max($latest, $time)}]
    }
  }
  return $latest
}

# Skew balancing, in rounds on the placement estimate at ss. The binary
# tree's nodes drive unequal wire and the leaves unequal loads: at the tree
# stage of the first trial with cloned gates the compare registers spread
# over 0.86 ns at ss (limit 0.6), 0.36 ns of it in the binary tree and 0.17
# ns between a clone of one register and one of six. The latest leaf of
# each tree at the start is the target. First the bottom nodes of the
# binary tree, each of which drives the branches of one region, then the
# branches: in each round a cell whose latest leaf is early against the
# target by more than the next smaller drive adds is given that drive, and
# a cell that a resize made later than the target goes back to the drive it
# had. A cell steps down only while it drives few loads, and a node only
# to clkinv_8: clkinv_4 gave 0.77 ns at its branches at ss (limit 0.75 ns).
# In the trials after run 018 the regions reached their branches between
# 3.54 and 4.01 ns at ss, against 0.03 ns within one region, and the node
# rounds took the compare tree's spread from 0.99 to 0.78 ns. The leaves keep their drive:
# in run 018 the leaves' rounds stepped 653 gate clones down to sdlclkp_1,
# and the register clock pins then read 358 ps at tt against 150 ps (design
# review X3).
proc leaf_output {leaf} {
  set output [$leaf findITerm GCLK]
  if {$output eq "NULL"} {
    set output [$leaf findITerm X]
  }
  return $output
}

proc balance_trees {} {
  global block library
  # next smaller drive, the delay it adds at least, and the most loads that
  # a cell of that drive may drive
  set smaller {
    sky130_fd_sc_hd__clkinv_16 {sky130_fd_sc_hd__clkinv_8 0.06 32}
    sky130_fd_sc_hd__clkbuf_16 {sky130_fd_sc_hd__clkbuf_8 0.06 8}
    sky130_fd_sc_hd__clkbuf_8 {sky130_fd_sc_hd__clkbuf_4 0.10 8}
    sky130_fd_sc_hd__clkbuf_4 {sky130_fd_sc_hd__clkbuf_2 0.20 4}
    sky130_fd_sc_hd__clkbuf_2 {sky130_fd_sc_hd__clkbuf_1 0.20 2}
  }
  set targets {}
  set previous {}
  foreach level {node branch} {
    for {set round 1} {$round <= 6} {incr round} {
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set changes 0
      foreach prefix {clk_cmp clk_fab} {
        # latest leaf output under each branch, or under each bottom node of
        # the binary tree (the driver of a set of branches), and the loads
        set latest {}
        set loads {}
        foreach inst [$block getInsts] {
          if {![string match ${prefix}_branch_* [$inst getName]]} {
            continue
          }
          set branch_time -1
          set count 0
          foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
              set leaf [$iterm getInst]
              set output [leaf_output $leaf]
              set time [tree_arrival [get_pins "[$leaf getName]/[[$output getMTerm] getName]"]]
              set branch_time [expr {max($branch_time, $time)}]
              incr count
            }
          }
          if {$level eq "branch"} {
            dict set latest $inst $branch_time
            dict set loads $inst $count
          } else {
            set node [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
            if {![string match ${prefix}_node_* [$node getName]]} {
              continue
            }
            if {![dict exists $latest $node] || [dict get $latest $node] < $branch_time} {
              dict set latest $node $branch_time
            }
            dict incr loads $node
          }
        }
        if {![dict exists $targets $prefix]} {
          dict set targets $prefix [tcl::mathfunc::max {*}[dict values $latest]]
        }
        set target [dict get $targets $prefix]
        set resized 0
        set reverted 0
        dict for {cell time} $latest {
          if {[dict exists $previous $cell] && [dict get $previous $cell] eq "done"} {
            continue
          }
          if {$time > $target + 0.02e-9 && [dict exists $previous $cell]} {
            $cell swapMaster [$library findMaster [dict get $previous $cell]]
            dict set previous $cell done
            incr reverted
            continue
          }
          set master [[$cell getMaster] getName]
          if {![dict exists $smaller $master]} {
            continue
          }
          lassign [dict get $smaller $master] next step most
          if {[dict get $loads $cell] > $most} {
            continue
          }
          if {$target - $time > 1e-9 * $step} {
            dict set previous $cell $master
            $cell swapMaster [$library findMaster $next]
            incr resized
          }
        }
        puts [format "balance %s round %d %s: latest %.3f to %.3f ns (target %.3f), %d resized, %d back" \
          $level $round $prefix [expr {1e9 * [tcl::mathfunc::min {*}[dict values $latest]]}] \
          [expr {1e9 * [tcl::mathfunc::max {*}[dict values $latest]]}] [expr {1e9 * $target}] $resized $reverted]
        incr changes [expr {$resized + $reverted}]
      }
      if {!$changes} {
        break
      }
    }
  }
  estimate_parasitics -placement
}

# In shift mode scan_clk clocks both trees, so the crossings between them
# become paths of one clock and miss hold. Each such end reached from a
# register through buffers alone gets a buffer of its own from the register's
# output before hold repair. Otherwise repair puts its hold buffer ahead of a
# fanout buffer that also serves functional loads, and the shift session
# cannot see the other modes' setup: in run 017 a shift-mode hold buffer of
# 1.19 ns ahead of program_fifo.write_toggle[14]'s fanout buffer cost the
# fast mode's slot gate enables 1.1 ns.
proc isolate_hold_ends {hold_margin} {
  global block library
  set buffer_master [$library findMaster sky130_fd_sc_hd__buf_1]
  set isolated 0
  set seen {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
    set end_pin [get_property $path endpoint]
    set end_name [get_full_name $end_pin]
    if {![regexp {/(D|SCD)$} $end_name -> end_pin_name] || [dict exists $seen $end_name]} {
      continue
    }
    dict set seen $end_name 1
    set start_pin [get_property $path startpoint]
    set start_instance [$start_pin instance]
    if {$start_instance eq "NULL" || $start_instance eq ""} {
      continue
    }
    set start [sta::sta_to_db_inst $start_instance]
    set end [sta::sta_to_db_inst [$end_pin instance]]
    if {$start eq "NULL" || $end eq "NULL"} {
      continue
    }
    set output [$start findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set source [$output getNet]
    set end_input [$end findITerm $end_pin_name]
    if {$end_input eq "NULL" || [$end_input getNet] eq "NULL"} {
      continue
    }
    set net [$end_input getNet]
    if {$net eq $source} {
      continue
    }
    # only buffers between the register and the scan input
    set through $net
    set buffers_only 1
    for {set depth 0} {$through ne $source && $depth < 6} {incr depth} {
      set driver ""
      foreach iterm [$through getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {__(buf|dlygate|clkbuf)} [[$driver getMaster] getName]]} {
        set buffers_only 0
        break
      }
      set input [$driver findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        set buffers_only 0
        break
      }
      set through [$input getNet]
    }
    if {!$buffers_only || $through ne $source} {
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master hold_split_$isolated]
    set link [odb::dbNet_create $block hold_split_${isolated}_net]
    $end_input disconnect
    $end_input connect $link
    [$buffer findITerm X] connect $link
    [$buffer findITerm A] connect $source
    lassign [$end getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr isolated
  }
  puts "hold ends with a buffer of their own: $isolated"
  estimate_parasitics -placement
}

if {$repair} {
  estimate_parasitics -placement
  foreach mode $modes {
    read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
  }
  set setup_passes 100
  set setup_iterations 3000
  set hold_margin 0.05

  switch $step {
    report {
      estimate_parasitics -placement -spef_file $::env(FLOW_DIR)/4_1_tree.spef
      report_clock_tree 4_1_tree
      report_modes 4_1_tree
      exit
    }
    design {
      # The entry cells moved away from the drivers of their selects and
      # enables, and the tree added long wires, so the electrical repair runs
      # again first.
      report_clock_tree 4_1_tree
      report_modes 4_1_tree
      balance_trees
      report_clock_tree 4_2_balanced
      # repair_design passes over nets that case analysis holds, and the
      # clones' test enable trees hang on scan_en (0.74 ns at tt on buf_4
      # trees of twelve loads in the trial after run 018, against 0.75 ns at
      # ss), so the case analysis is lifted while it runs, as at placement
      foreach mode {fast slow} {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en test_mode}]
      }
      set_mode shift
      unset_case_analysis [get_ports {scan_en test_mode rst_fab_n rst_cmp_n}]
      repair_design -verbose
      foreach mode {fast slow} {
        set_mode $mode
        set_case_analysis 0 [get_ports {scan_en test_mode}]
      }
      set_mode shift
      set_case_analysis 1 [get_ports {scan_en test_mode rst_fab_n rst_cmp_n}]
      detailed_placement
    }
    final {
      # legal placement and the tree's figures; the timing of each mode is
      # reported in a session of its own below
      detailed_placement
      optimize_mirroring
      global_connect
      check_placement -verbose
      estimate_parasitics -placement -spef_file $::env(FLOW_DIR)/4_cts.spef
      report_clock_tree 4_cts
      report_design_area
      write_db $::env(FLOW_DIR)/4_cts.odb
      exit
    }
    check {
      report_modes 4_cts $modes
      report_hold_ff 4_cts_$::env(CTS_MODE) $modes
      exit
    }
    default {
      # setup at ss, hold at ss and ff, then setup again keeping the hold
      # buffers, since hold repair resizes cells down (2.3 ns on the fetch
      # address increment in run 013)
      repair_timing -setup -setup_margin $setup_margin -max_passes $setup_passes -max_iterations $setup_iterations -skip_last_gasp -verbose
      if {$step eq "shift"} {
        isolate_hold_ends $hold_margin
      }
      repair_timing -hold -hold_margin $hold_margin -verbose
      repair_timing -setup -setup_margin $setup_margin -max_passes $setup_passes -max_iterations $setup_iterations -skip_last_gasp -skip_buffer_removal -verbose
      detailed_placement
      estimate_parasitics -placement
      report_modes 4_cts_$step $modes
      report_hold_ff 4_cts_$step $modes
    }
  }
  global_connect
  write_db $::env(FLOW_DIR)/[dict get {design 4_2_design fast 4_3_fast slow 4_4_slow shift 4_5_shift} $step].odb
  exit
}

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set trunk_buffer [$library findMaster sky130_fd_sc_hd__clkbuf_16]

# A trunk buffer at the centre of its loads can land on a macro or in the
# keep-out, where the legaliser would move it hundreds of microns, so it is
# pushed to the nearest free edge first.
set blocked [list [list $core_x0 $core_y0 [expr {$core_x0 + $pll_keepout}] [expr {$core_y0 + $pll_keepout}]]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
proc place_clock_cell {inst x y} {
  global blocked core_x0 core_y0 core_x1 core_y1
  set clearance 4.0
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $clearance && $x < $x1 + $clearance && $y > $y0 - $clearance && $y < $y1 + $clearance} {
      set moves [list \
        [list [expr {$x - $x0 + $clearance}] [expr {$x0 - $clearance}] $y] \
        [list [expr {$x1 + $clearance - $x}] [expr {$x1 + $clearance}] $y] \
        [list [expr {$y - $y0 + $clearance}] $x [expr {$y0 - $clearance}]] \
        [list [expr {$y1 + $clearance - $y}] $x [expr {$y1 + $clearance}]]]
      foreach move [lsort -real -index 0 $moves] {
        lassign $move distance new_x new_y
        if {$new_x > $core_x0 && $new_x < $core_x1 - 10 && $new_y > $core_y0 && $new_y < $core_y1 - 5} {
          set x $new_x
          set y $new_y
          break
        }
      }
    }
  }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# Wires round the macros. The trees run on met3 and met4, which the SRAMs
# block, so a wire whose two L-shaped paths both cross a macro is routed
# round it, and the placement estimate that the balancing reads does not
# see that. In run 025 the tree nets that crossed a macro were routed 1.4
# to 3.4 times as long as estimated (clk_cmp_node_001: 118 fF estimated,
# 397 fF routed, round front.prefetch.store_high), and the compare
# registers behind them came up to 1.14 ns later at ss than at the tree
# stage, against 0.19 ns on average: routed, clk_cmp spread over 1.73 ns,
# where the tree stage had balanced 0.68 ns. Every node of the binary trees
# therefore groups its loads and takes its place so that its wires clear
# the macros, and the trunks turn round them, where the estimate holds.
# Distances are in microns; a macro counts with a margin of macro_margin,
# since a wire along a macro's edge meets every pin route into it.
set macro_margin 15.0
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[ord::dbu_to_microns [$box xMin]] - $macro_margin}] \
      [expr {[ord::dbu_to_microns [$box yMin]] - $macro_margin}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + $macro_margin}] \
      [expr {[ord::dbu_to_microns [$box yMax]] + $macro_margin}]]
  }
}

# extra length to take a horizontal (y0 = y1) or vertical segment round the
# macros that it crosses: twice the way to the nearer edge of each
proc segment_detour {x0 y0 x1 y1} {
  global macro_boxes
  set detour 0.0
  foreach box $macro_boxes {
    lassign $box a b c d
    if {$y0 == $y1} {
      if {$y0 > $b && $y0 < $d && max($x0, $x1) > $a && min($x0, $x1) < $c} {
        set detour [expr {$detour + 2.0 * min($y0 - $b, $d - $y0)}]
      }
    } elseif {$x0 > $a && $x0 < $c && max($y0, $y1) > $b && min($y0, $y1) < $d} {
      set detour [expr {$detour + 2.0 * min($x0 - $a, $c - $x0)}]
    }
  }
  return $detour
}

# wire length between two points over the better of the two L-shaped paths,
# with the detours round the macros
proc clear_distance {x0 y0 x1 y1} {
  set across [expr {[segment_detour $x0 $y0 $x1 $y0] + [segment_detour $x1 $y0 $x1 $y1]}]
  if {$across > 0} {
    set up [expr {[segment_detour $x0 $y0 $x0 $y1] + [segment_detour $x0 $y1 $x1 $y1]}]
    set across [expr {min($across, $up)}]
  }
  return [expr {abs($x1 - $x0) + abs($y1 - $y0) + $across}]
}

# sum of the distances from points (in microns) to a site, the median of
# their coordinates, which stands for the group's driver
proc group_cost {points} {
  set count [llength $points]
  set x [lindex [lsort -real [lmap point $points {lindex $point 0}]] [expr {$count / 2}]]
  set y [lindex [lsort -real [lmap point $points {lindex $point 1}]] [expr {$count / 2}]]
  set cost 0.0
  foreach point $points {
    set cost [expr {$cost + [clear_distance $x $y {*}$point]}]
  }
  return $cost
}

# Two groups of nearby items. The cut halves the items across the longer
# side, as split_items does, unless a cut across either axis between 35% and
# 65% of the items makes the larger of the two groups' wire lengths round the
# macros (group_cost) 10% shorter; the best such cut is then taken. At the
# tree stage after run 025 (trial on run 025's placement), cuts chosen by the
# sum of the two groups' lengths put the compact north of the core in one
# half and the rest in the other, and the compare tree's bottom nodes spread
# over 1.12 ns before balancing; with the larger group's length they spread
# over 0.35 ns (run 025: 0.60 ns), and 4 node wires crossed a macro, against
# 33 in run 025.
proc split_clear {items} {
  set count [llength $items]
  if {$count < 4} {
    return [split_items $items 2]
  }
  set halves [split_items $items 2]
  set baseline [expr {max([group_cost [item_points [lindex $halves 0]]], [group_cost [item_points [lindex $halves 1]]])}]
  set best $halves
  set best_cost [expr {0.9 * $baseline}]
  foreach axis {0 1} {
    set sorted [lsort -integer -index $axis $items]
    set points [item_points $sorted]
    for {set cut [expr {int(ceil($count * 0.35))}]} {$cut <= int(floor($count * 0.65))} {incr cut} {
      set cost [expr {max([group_cost [lrange $points 0 [expr {$cut - 1}]]], [group_cost [lrange $points $cut end]])}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
      }
    }
  }
  return $best
}

proc item_points {items} {
  return [lmap item $items {list [ord::dbu_to_microns [lindex $item 0]] [ord::dbu_to_microns [lindex $item 1]]}]
}

# site of a tree node: on a grid over its loads, clear of the macros (with
# their margin) and the keep-out, the point whose longest wire round the macros is shortest, then
# whose wires are shortest in sum (a node of two loads thus sits midway
# along the wire between them)
proc clear_site {items} {
  global blocked macro_boxes core_x0 core_y0 core_x1 core_y1
  set points [lmap item $items {list [ord::dbu_to_microns [lindex $item 0]] [ord::dbu_to_microns [lindex $item 1]]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x_low [expr {max($core_x0 + 5.0, [tcl::mathfunc::min {*}$xs] - 200.0)}]
  set x_high [expr {min($core_x1 - 15.0, [tcl::mathfunc::max {*}$xs] + 200.0)}]
  set y_low [expr {max($core_y0 + 5.0, [tcl::mathfunc::min {*}$ys] - 200.0)}]
  set y_high [expr {min($core_y1 - 10.0, [tcl::mathfunc::max {*}$ys] + 200.0)}]
  set step [expr {max(10.0, max($x_high - $x_low, $y_high - $y_low) / 60.0)}]
  set best {}
  set best_cost {}
  for {set x $x_low} {$x <= $x_high} {set x [expr {$x + $step}]} {
    for {set y $y_low} {$y <= $y_high} {set y [expr {$y + $step}]} {
      set free 1
      foreach box [concat $blocked $macro_boxes] {
        lassign $box a b c d
        if {$x > $a - 4.0 && $x < $c + 4.0 && $y > $b - 4.0 && $y < $d + 4.0} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set longest 0.0
      set sum 0.0
      foreach point $points {
        set distance [clear_distance $x $y {*}$point]
        set longest [expr {max($longest, $distance)}]
        set sum [expr {$sum + $distance}]
      }
      set cost [expr {$longest + 0.01 * $sum}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best [list $x $y]
      }
    }
  }
  return $best
}

# centre of the clock pins that an instance has on a net
proc pin_centre {inst net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $net && [$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# moves the loads of a net that belong to one group onto a new buffer at
# their centre, fed from the net
proc add_trunk_buffer {net group name} {
  global block trunk_buffer
  set buffer [odb::dbInst_create $block $trunk_buffer $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  set x 0
  set y 0
  foreach inst $group {
    lassign [pin_centre $inst $net] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq $net && [$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $branch
      }
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  place_clock_cell $buffer [ord::dbu_to_microns [expr {$x / [llength $group]}]] [ord::dbu_to_microns [expr {$y / [llength $group]}]]
  return $buffer
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return [lsort -unique $loads]
}

# rst_fab_n's port buffer
# buffer_ports at placement passes over inputs that case analysis holds, and
# the shift mode holds rst_fab_n, so the port reached its logic unbuffered
# (sign-off's electrical check, runs 016 to 018). rst_cmp_n got its buffer,
# so only a port whose loads are not buffers already gets one here.
foreach port {rst_fab_n rst_cmp_n} {
  set port_net [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match *__buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {min(max([ord::dbu_to_microns [$box xMin]], $core_x0 + 2.0), $core_x1 - 8.0)}]
  set y [expr {min(max([ord::dbu_to_microns [$box yMin]], $core_y0 + 2.0), $core_y1 - 4.0)}]
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$port_net getName]] \
    -location [list $x $y] -buffer_name ${port}_port_buffer -net_name ${port}_buffered
  puts "port buffer on $port, [llength $loads] loads"
}

# clock entry
# the input buffers, the switch and the test muxes go beside the clock pins
# at the south-west, and clk_fab's test mux beside its pin on the north edge
set entry_x [expr {$core_x0 + $pll_keepout + 14.0}]
set entry_cells [list \
  [[lindex [[[$block findBTerm clk_pll] getNet] getITerms] 0] getInst] \
  [[lindex [[[$block findBTerm clk_osc] getNet] getITerms] 0] getInst]]
foreach mux {pll_test_mux osc_test_mux switch_mux cmp_test_mux} {
  foreach gate {gate0 gate1 merge} {
    lappend entry_cells [$block findInst clock_switch.$mux.$gate]
  }
}
set index 0
foreach inst $entry_cells {
  place_clock_cell $inst [expr {$entry_x + 6.0 * ($index % 4)}] [expr {$core_y0 + 2.72 * (1 + 2 * ($index / 4))}]
  incr index
}

set fabric_input [[lindex [[[$block findBTerm clk_fab] getNet] getITerms] 0] getInst]
lassign [$fabric_input getLocation] fabric_x fabric_y
set fabric_x [ord::dbu_to_microns $fabric_x]
set index 0
foreach gate {gate0 gate1 merge} {
  place_clock_cell [$block findInst fab_test_mux.$gate] [expr {$fabric_x + 6.0 * $index}] [expr {$core_y1 - 12.0}]
  incr index
}

# Placement repair put buffers between the clock inputs and the switch, one
# of them a clkbuf_2 of 0.26 ns, so they are taken out again. The port's own
# input buffer stays.
foreach port {clk_pll clk_osc clk_fab scan_clk} {
  set input_buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  if {![string match *buf* [[$input_buffer getMaster] getName]]} {
    continue
  }
  set net [[$input_buffer findITerm X] getNet]
  set found 1
  while {$found} {
    set found 0
    foreach inst [net_loads $net] {
      if {[string match *__buf_* [[$inst getMaster] getName]] || [string match *__clkbuf_\[124\] [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set found 1
        break
      }
    }
  }
}

# repair buffers that placement put between a clock input and its test mux
# follow the input buffer
foreach port {clk_pll clk_osc clk_fab} {
  set inst [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  lassign [$inst getLocation] x y
  set net [[$inst findITerm X] getNet]
  set offset 3.0
  while {[llength [net_loads $net]] == 1 && [string match *buf* [[[lindex [net_loads $net] 0] getMaster] getName]]} {
    set inst [lindex [net_loads $net] 0]
    place_clock_cell $inst [expr {[ord::dbu_to_microns $x] + $offset}] [ord::dbu_to_microns $y]
    set net [[$inst findITerm X] getNet]
    set offset [expr {$offset + 3.0}]
  }
}

# scan_clk runs about 1.9 mm north to clk_fab's test mux, so that branch is
# driven by two clock buffers of its own
set scan_net [[$block findBTerm scan_clk] getNet]
set fabric_mux [$block findInst fab_test_mux.gate1]
set scan_near [add_trunk_buffer $scan_net [list $fabric_mux] scan_clk_fabric_0]
place_clock_cell $scan_near [expr {$entry_x + 30.0}] [expr {$core_y0 + 5.0}]
set scan_far [add_trunk_buffer [[$scan_near findITerm X] getNet] [list $fabric_mux] scan_clk_fabric_1]
place_clock_cell $scan_far [expr {$entry_x}] [expr {($core_y0 + $core_y1) / 2}]

# entry sizing
# every stage of the entry drives the whole tree, and the sizes that synthesis
# and port buffering chose cost up to 0.3 ns each at ss
set entry_sizes {}
foreach port {clk_pll clk_osc clk_fab scan_clk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match *__buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend entry_sizes [$iterm getInst] sky130_fd_sc_hd__clkbuf_8
    }
  }
}
foreach mux {clock_switch.switch_mux clock_switch.cmp_test_mux fab_test_mux} {
  lappend entry_sizes [$block findInst $mux.gate0] sky130_fd_sc_hd__nand2_4
  lappend entry_sizes [$block findInst $mux.gate1] sky130_fd_sc_hd__nand2_4
  lappend entry_sizes [$block findInst $mux.merge] sky130_fd_sc_hd__nand2_8
}
foreach {inst master} $entry_sizes {
  $inst swapMaster [$library findMaster $master]
}

# clock trees
# Each tree is built to a budget rather than a stage count (specification,
# Clock trees). From the entry a trunk of clkinv_16 runs to the root of a
# binary tree of clkinv_16, whose every node sits midway between its two
# children. The bottom nodes drive clkbuf_16 branches, each of at most
# branch_fanout leaves within branch_span, and every leaf drives at most
# leaf_size registers within leaf_span. A leaf is a clkbuf_8 or a clock
# gate: each clock gate is cloned once for each group of nearby registers
# that it clocks, the clones sharing the gate's enable and test enable, so
# that every register sees the same stages (trunk, tree levels, branch and
# leaf) and a gate's clock arrives only one stage ahead of its registers'.
# In run 016 each gate drove a whole FIFO slot through a buffer and a second
# level of branches: a slot's registers spread over 1.7 to 2.3 mm, came
# 1.8 to 2.5 ns after their gate at ss, and the enables lost that time.
# The trunk takes as many inverters as keep their count even.
set stage_master [$library findMaster sky130_fd_sc_hd__clkinv_16]
set branch_master [$library findMaster sky130_fd_sc_hd__clkbuf_16]
set leaf_master [$library findMaster sky130_fd_sc_hd__clkbuf_8]
# Leaf sizes follow the clock pin slew at tt with the placement estimate
# (150 ps limit, specification, Clock trees): on the tree of the branch-only
# balancing trial after run 018, sdlclkp_4 read a mean of 0.087 ns on three
# registers, 0.110 on five, 0.127 (worst 0.165) on six and 0.190 (worst
# 0.218) on twelve, and clkbuf_8 a mean of 0.132 ns (worst 0.180) on
# sixteen and a worst of 0.143 on fifteen. Over a span of 180 um, three
# clkbuf_8 leaves of fourteen registers still read 0.15 to 0.19 ns at their
# far pins.
set leaf_size 14
set leaf_span 150.0
set gate_leaf_size 5
set gate_leaf_span 120.0
# clone test enables: buf_4 by location, at most 12 loads each (0.62 ns at tt
# in the trial, against 3.1 ns on one net)
set test_fanout 12
set test_buffer [$library findMaster sky130_fd_sc_hd__buf_4]
set branch_fanout 8
set branch_span 400.0
set trunk_spacing 700.0
set compare_levels 4
set fabric_levels 3

proc pin_item {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

# balanced groups of nearby pins, by cutting the longer side in turn
proc split_items {items parts} {
  if {$parts <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set low_parts [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $low_parts / $parts}]
  return [concat \
    [split_items [lrange $sorted 0 [expr {$cut - 1}]] $low_parts] \
    [split_items [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}

# groups also split until none spans more than the given half perimeter
proc split_limited {items size span} {
  set span_dbu [ord::microns_to_dbu $span]
  set queue [split_items $items [group_count [llength $items] $size]]
  set groups {}
  while {[llength $queue]} {
    set queue [lassign $queue group]
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $group] > 1 && $extent > $span_dbu} {
      lappend queue {*}[split_items $group 2]
    } else {
      lappend groups $group
    }
  }
  return $groups
}

proc group_count {count size} {
  return [expr {max(1, ($count + $size - 1) / $size)}]
}

# a new buffer at the centre of a group of pins drives them. its input pin is
# returned as an item for the level above
proc drive_items {items master name {clear 0}} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set x 0
  set y 0
  foreach item $items {
    lassign $item item_x item_y iterm
    incr x $item_x
    incr y $item_y
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  set output [$buffer findITerm X]
  if {$output eq "NULL"} {
    set output [$buffer findITerm Y]
  }
  $output connect $net
  set count [llength $items]
  set site [expr {$clear ? [clear_site $items] : {}}]
  if {[llength $site]} {
    place_clock_cell $buffer {*}$site
  } else {
    place_clock_cell $buffer [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]
  }
  return [pin_item [$buffer findITerm A]]
}

# binary tree over items, each node grouped and placed so that its wires
# clear the macros (split_clear, clear_site)
proc tree_node {prefix items level levels} {
  global stage_master
  if {$level == $levels || [llength $items] < 2} {
    return [drive_items $items $stage_master ${prefix} 1]
  }
  set children {}
  set side 0
  foreach half [split_clear $items] {
    lappend children [tree_node ${prefix}$side $half [expr {$level + 1}] $levels]
    incr side
  }
  return [drive_items $children $stage_master ${prefix} 1]
}

# clones of a clock gate, one for each group of nearby registers that it
# clocks; the gate itself keeps the first group. returns each leaf's input
proc clone_gate {gate} {
  global block gate_leaf_size gate_leaf_span clone_count
  set gated [[$gate findITerm GCLK] getNet]
  set items {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [pin_item $iterm]
    }
  }
  set leaves {}
  set index 0
  foreach group [split_limited $items $gate_leaf_size $gate_leaf_span] {
    if {$index == 0} {
      set inst $gate
    } else {
      set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
      foreach pin {GATE SCE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$inst findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block "[$gate getName]_clone_${index}_gclk"]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr clone_count
    }
    set x 0
    set y 0
    foreach item $group {
      incr x [lindex $item 0]
      incr y [lindex $item 1]
    }
    set count [llength $group]
    place_clock_cell $inst [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]
    lappend leaves [pin_item [$inst findITerm CLK]]
    incr index
  }
  return $leaves
}

proc build_tree {prefix root_net levels entry_x entry_y} {
  global leaf_master branch_master stage_master leaf_size leaf_span branch_fanout branch_span trunk_spacing block clone_count test_fanout test_buffer core_x0 core_x1 core_y0 core_y1
  set sinks {}
  set gates {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [$iterm getInst]
    } else {
      lappend sinks [pin_item $iterm]
    }
  }

  # leaves: the gates and their clones, then clkbuf_8 over the free sinks
  set clone_count 0
  set leaves {}
  foreach gate $gates {
    [$gate findITerm CLK] disconnect
    lappend leaves {*}[clone_gate $gate]
  }
  set gate_leaves [llength $leaves]

  # The clones share their gate's test enable, which hung on one leaf of the
  # scan_en buffer tree: 6.61 ns of slew at ss on those pins in run 018
  # (design review X9). Each such net gets a tree of its own by location.
  set test_nets {}
  foreach gate $gates {
    set net [[$gate findITerm SCE] getNet]
    if {$net ne "NULL"} {
      dict set test_nets [$net getName] $net
    }
  }
  dict for {name net} $test_nets {
    buffer_tree $net $test_fanout $test_buffer
  }

  set leaf 0
  foreach group [split_limited $sinks $leaf_size $leaf_span] {
    lappend leaves [drive_items $group $leaf_master ${prefix}_leaf_$leaf]
    incr leaf
  }

  # branches over nearby leaves
  set branches {}
  set branch 0
  foreach group [split_limited $leaves $branch_fanout $branch_span] {
    lappend branches [drive_items $group $branch_master ${prefix}_branch_$branch]
    incr branch
  }

  # tree, then a trunk whose inverters keep the count even
  lassign [tree_node ${prefix}_node_ $branches 0 $levels] root_x root_y next
  # The trunk runs along the entry's row to a column, up or down it to a
  # row, along that row to the root's column and up or down to the root: of
  # all columns and rows on a 10 um grid, those whose path is shortest with
  # the detours round the macros (segment_detour).
  set root_xu [ord::dbu_to_microns $root_x]
  set root_yu [ord::dbu_to_microns $root_y]
  set best_cost {}
  for {set column [expr {$core_x0 + 5.0}]} {$column < $core_x1 - 15.0} {set column [expr {$column + 10.0}]} {
    set first [expr {abs($column - $entry_x) + [segment_detour $entry_x $entry_y $column $entry_y]}]
    for {set row [expr {$core_y0 + 5.0}]} {$row < $core_y1 - 10.0} {set row [expr {$row + 10.0}]} {
      set cost [expr {$first + abs($row - $entry_y) + abs($root_xu - $column) + abs($root_yu - $row)}]
      if {$best_cost ne "" && $cost >= $best_cost} {
        continue
      }
      set cost [expr {$cost + [segment_detour $column $entry_y $column $row] + [segment_detour $column $row $root_xu $row] \
        + [segment_detour $root_xu $row $root_xu $root_yu]}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set corners [list [list $entry_x $entry_y] [list $column $entry_y] [list $column $row] [list $root_xu $row] [list $root_xu $root_yu]]
      }
    }
  }
  set legs {}
  set length 0.0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend legs [list $from $to $leg]
    set length [expr {$length + $leg}]
  }
  set inverters [expr {max(1, int(ceil($length / $trunk_spacing)))}]
  if {($inverters + $levels + 1) % 2} {
    incr inverters
  }
  for {set step $inverters} {$step >= 1} {incr step -1} {
    set along [expr {$length * ($step - 1) / $inverters}]
    foreach leg $legs {
      lassign $leg from to leg_length
      if {$along <= $leg_length || $leg eq [lindex $legs end]} {
        set fraction [expr {$leg_length > 0 ? min(1.0, $along / $leg_length) : 0.0}]
        set x [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}]
        set y [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]
        break
      }
      set along [expr {$along - $leg_length}]
    }
    lassign [drive_items [list [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] $next]] $stage_master ${prefix}_trunk_$step] - - next
  }
  $next connect $root_net
  puts [format "%s: %d sinks, %d gates with %d clones, %d buffer leaves, %d branches, %d tree levels, trunk %.0f um in %d inverters" \
    $prefix [llength $sinks] [llength $gates] $clone_count $leaf $branch [expr {$levels + 1}] $length $inverters]
  puts "$prefix: trunk by [join [lmap corner $corners {format (%.0f,%.0f) {*}$corner}] { }], [format %.0f $best_cost] um with the detours"
}

# the gates' own drive took 0.6 ns into their trees at ss
set gate_master [$library findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach inst [$block getInsts] {
  if {[string match *dlclkp_1 [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

set compare_root [[[$block findInst clock_switch.cmp_test_mux.merge] findITerm Y] getNet]
lassign [[$block findInst clock_switch.cmp_test_mux.merge] getLocation] x y
build_tree clk_cmp $compare_root $compare_levels [expr {[ord::dbu_to_microns $x] + 10.0}] [ord::dbu_to_microns $y]

set fabric_root [[[$block findInst fab_test_mux.merge] findITerm Y] getNet]
lassign [[$block findInst fab_test_mux.merge] getLocation] x y
build_tree clk_fab $fabric_root $fabric_levels [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - 10.0}]
detailed_placement

# the switch's own flops
# a few registers on each rate clock beside the entry, left to the tree builder
set clock_nets {}
foreach name {clock_switch.pll_test_mux.merge clock_switch.osc_test_mux.merge} {
  lappend clock_nets [[[$block findInst $name] findITerm Y] getNet]
}
clock_tree_synthesis -clk_nets [join [lmap net $clock_nets {$net getName}]] \
  -root_buf sky130_fd_sc_hd__clkbuf_8 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} \
  -dont_use_dummy_load -apply_ndr none
detailed_placement
global_connect

set report [open $::env(FLOW_DIR)/reports/4_cts_tree.txt w]
foreach inst [$block getInsts] {
  if {[regexp {^clk_(cmp|fab)_(trunk|node|match|branch)} [$inst getName]]} {
    lassign [$inst getLocation] x y
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      set output [$inst findITerm Y]
    }
    set net [$output getNet]
    puts $report [format "%-30s x %7.1f y %7.1f loads %d" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength [net_loads $net]]]
  }
}
close $report
write_db $::env(FLOW_DIR)/4_1_tree.odb
