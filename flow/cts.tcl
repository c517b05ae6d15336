source flow/config.tcl
source flow/lib.tcl

# The tree and the timing repair run in sessions of their own, because the sdc
# read again in the tree's session left clk_pll on the compare registers.
set repair [info exists ::env(CTS_REPAIR)]
if {$repair} {
  read_db $::env(FLOW_DIR)/4_1_tree.odb
  set ::clock_tree_built 1
} else {
  read_db $::env(FLOW_DIR)/3_place.odb
}
set block [ord::get_db_block]
set library [ord::get_db]

# timing
# Setup is repaired at ss and hold at ff. The estimator sizes its tables by
# the scenes that exist when the wire parasitics are set, so every scene is
# defined here ahead of them rather than added after read_timing.
set sram_libs [lmap master $sram_masters {string cat $::env(KIT_DIR)/ $master .lib}]
foreach lib [concat $slow_lib $fast_lib $sram_libs] {
  read_liberty $lib
}
foreach mode {fast slow shift} {
  sta::redirect_string_begin
  set failed [catch {read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed || [regexp {not found|no valid objects} $text]} {
    error "$mode.sdc: $message $text"
  }
}
foreach mode {fast slow shift} {
  define_scene $mode -mode $mode -liberty [concat $slow_lib $sram_libs]
  define_scene ${mode}_ff -mode $mode -liberty [concat $fast_lib $sram_libs]
}
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]
foreach master $sram_masters {
  set_timing_derate -cell_delay -early [expr {1.0 - $sram_derate}] [get_lib_cells */$master]
  set_timing_derate -cell_delay -late [expr {1.0 + $sram_derate}] [get_lib_cells */$master]
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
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

if {$repair} {
  estimate_parasitics -placement
  report_clock_tree 4_1_tree
  report_modes 4_1_tree

  # The entry cells moved away from the drivers of their selects and enables,
  # so the electrical repair runs again first.
  repair_design -verbose

  # setup at ss, then hold at ff with a margin
  set setup_passes 100
  set setup_iterations 3000
  set hold_margin 0.05
  repair_timing -setup -setup_margin $setup_margin -max_passes $setup_passes -max_iterations $setup_iterations -skip_last_gasp -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose
  detailed_placement
  optimize_mirroring
  global_connect
  check_placement -verbose

  estimate_parasitics -placement
  report_clock_tree 4_cts
  report_modes 4_cts
  set report $::env(FLOW_DIR)/reports/4_cts_timing_ff.txt
  sta::redirect_file_begin $report
  foreach mode {fast slow shift} {
    puts "\nmode $mode, ff corner, hold"
    report_checks -scenes ${mode}_ff -path_delay min -format slack_only
    report_checks -scenes ${mode}_ff -path_delay min -group_path_count 3
  }
  sta::redirect_file_end
  report_design_area
  write_db $::env(FLOW_DIR)/4_cts.odb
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
  set branch [odb::dbNet_create $block $name]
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

# Each branch of a trunk net longer than the spacing gets clkbuf_16 repeaters
# along its L-shaped route, because one buffer driving a few millimetres at ss
# took about 0.9 ns with a slew of 0.6 ns.
proc add_repeaters {net spacing} {
  global block trunk_buffer
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
    }
  }
  set branches {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend branches $iterm
    }
  }
  set index 0
  foreach iterm $branches {
    lassign [pin_centre [$iterm getInst] $net] load_x load_y
    set dx [expr {$load_x - $driver_x}]
    set dy [expr {$load_y - $driver_y}]
    set length [expr {abs($dx) + abs($dy)}]
    set count [expr {int($length / [ord::microns_to_dbu $spacing])}]
    set branch $net
    for {set step 1} {$step <= $count} {incr step} {
      set along [expr {double($length) * $step / ($count + 1)}]
      if {$along <= abs($dx)} {
        set x [expr {$driver_x + ($dx < 0 ? -$along : $along)}]
        set y $driver_y
      } else {
        set x $load_x
        set y [expr {$driver_y + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
      }
      set name "[$net getName]_repeater_${index}_$step"
      set repeater [odb::dbInst_create $block $trunk_buffer $name]
      set next [odb::dbNet_create $block $name]
      $next setSigType CLOCK
      [$repeater findITerm A] connect $branch
      [$repeater findITerm X] connect $next
      place_clock_cell $repeater [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]
      set branch $next
    }
    if {$branch ne $net} {
      $iterm disconnect
      $iterm connect $branch
    }
    incr index
  }
}

# The tree builder hangs clock gates on a tree of their own and adds the gate
# and the gated tree below it, so gated registers came out 2 to 3 ns after the
# others. The gates of a tap are moved onto a buffer beside the tap, fed from
# the tap's own input, and its gated nets are returned.
proc feed_clock_gates {net source name} {
  set gates {}
  foreach inst [net_loads $net] {
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  if {[llength $gates]} {
    set feed [add_trunk_buffer $net $gates $name]
    [$feed findITerm A] disconnect
    [$feed findITerm A] connect $source
  }
  return [lmap gate $gates {[$gate findITerm GCLK] getNet}]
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

# clk_cmp trunk
# The compare clock's loads are split by location into taps and the taps into
# quadrants. One buffer drives the quadrants from the point that gives the
# shortest longest path from the entry, and clkbuf_16 repeaters split every
# branch longer than the spacing. The tree builder then works only below the
# taps.
set tap_count 16
set quadrant_count 4
set repeater_spacing 1500.0
set compare_root [[[$block findInst clock_switch.cmp_test_mux.merge] findITerm Y] getNet]
set root_buffer [add_trunk_buffer $compare_root [net_loads $compare_root] clk_cmp_trunk]
place_clock_cell $root_buffer [expr {$entry_x + 24.0}] [expr {$core_y0 + 2.72 * 5}]
set trunk_net [[$root_buffer findITerm X] getNet]
set taps {}
set index 0
foreach group [split_by_location [net_loads $trunk_net] $tap_count] {
  lappend taps [add_trunk_buffer $trunk_net $group clk_cmp_tap_$index]
  incr index
}
set quadrants {}
set index 0
foreach group [split_by_location $taps $quadrant_count] {
  lappend quadrants [add_trunk_buffer $trunk_net $group clk_cmp_quadrant_$index]
  incr index
}
set centre_buffer [add_trunk_buffer $trunk_net $quadrants clk_cmp_centre]

lassign [$root_buffer getLocation] root_x root_y
set tap_points [lmap quadrant $quadrants {$quadrant getLocation}]
set step [ord::microns_to_dbu 20.0]
set best {}
for {set x [$core xMin]} {$x < [$core xMax]} {incr x $step} {
  for {set y [$core yMin]} {$y < [$core yMax]} {incr y $step} {
    set longest 0
    foreach point $tap_points {
      lassign $point tap_x tap_y
      set longest [expr {max($longest, abs($x - $tap_x) + abs($y - $tap_y))}]
    }
    set shared [expr {abs($x - $root_x) + abs($y - $root_y)}]
    set length [expr {$shared + $longest}]
    if {$best eq "" || $length < [lindex $best 0] || ($length == [lindex $best 0] && $shared > [lindex $best 3])} {
      set best [list $length $x $y $shared]
    }
  }
}
lassign $best length centre_x centre_y
place_clock_cell $centre_buffer [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]
puts [format "clk_cmp trunk: longest path %.0f um" [ord::dbu_to_microns $length]]
foreach inst [concat [list $root_buffer $centre_buffer] $quadrants] {
  add_repeaters [[$inst findITerm X] getNet] $repeater_spacing
}
detailed_placement

set report [open $::env(FLOW_DIR)/reports/4_cts_trunk.txt w]
foreach inst [concat [list $root_buffer $centre_buffer] $quadrants $taps] {
  lassign [$inst getLocation] x y
  set net [[$inst findITerm X] getNet]
  puts $report [format "%-22s x %7.1f y %7.1f loads %d" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength [net_loads $net]]]
}
close $report

# tree nets
# below the compare taps and the fabric tap, and the switch's own clocks from
# their roots. every gated net is listed, since the tree builder leaves one
# that is not unbuffered
set clock_nets {}
set index 0
foreach tap $taps {
  set tap_net [[$tap findITerm X] getNet]
  lappend clock_nets $tap_net {*}[feed_clock_gates $tap_net [[$tap findITerm A] getNet] clk_cmp_gates_$index]
  incr index
}
set fabric_root [[[$block findInst fab_test_mux.merge] findITerm Y] getNet]
set fabric_tap [add_trunk_buffer $fabric_root [net_loads $fabric_root] clk_fab_tap]
set fabric_net [[$fabric_tap findITerm X] getNet]
lappend clock_nets $fabric_net {*}[feed_clock_gates $fabric_net $fabric_root clk_fab_gates]
foreach name {clock_switch.pll_test_mux.merge clock_switch.osc_test_mux.merge} {
  lappend clock_nets [[[$block findInst $name] findITerm Y] getNet]
}

# the gates' own drive took 0.6 ns into the gated tree at ss
set gate_master [$library findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach inst [$block getInsts] {
  if {[string match *dlclkp_1 [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}
detailed_placement
puts "tree on [llength $clock_nets] nets"

# The tree is built without non-default rules, since repair after the tree
# can stop on them with ODB-0445. The tree builder found no layout for its
# dummy load cell (CTS-0118), so it places none.
clock_tree_synthesis -clk_nets [join [lmap net $clock_nets {$net getName}]] \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -dont_use_dummy_load \
  -apply_ndr none
detailed_placement
global_connect
write_db $::env(FLOW_DIR)/4_1_tree.odb
