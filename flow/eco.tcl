source flow/config.tcl
source flow/lib.tcl
source flow/extract.tcl
source flow/kept_wires.tcl
source flow/hold_guard.tcl

# ECO on the routed database: setup by sizing and hold, one mode a session,
# then the antenna repair, after which every signal wire is routed again
# from the guides, then setup sizing and hold once more on the routed
# wires, a route, sizing alone on that route's wires, and a last route.
#
# Run 016 repaired one mode a session and routed only the changed nets
# again. The fast round changed 2,867 cells, and the incremental route still
# had 15,534 markers after five passes; a hold-only round of four buffers
# stuck at 2,193 markers on nets that it had not touched. An antenna repair
# on run 016's routed block (2,278 diodes, every other cell locked) with an
# incremental route stuck at 7,138 markers, mostly shorts against wires that
# the router left in place. Routed again from the guides with every signal
# wire destroyed, a changed block does converge (31,449 to 0 markers in run
# 016's own route), so the ECO destroys every signal wire.
#
# The timing repairs with every mode loaded are off. Run so (the nets on the
# ports held out), they changed 4,640 cells of run 016's block, 1,536 of
# them hold buffers: with all modes loaded the hold slack at ss in fast mode
# read -4.14 ns, against -0.29 ns with one mode loaded, as sign-off times
# it. The reroute of that block then stuck at about 100 markers after 24
# passes. Hold is repaired instead one mode a session (ECO_REPAIR), on the
# extracted parasitics of the routed block, with every cell but the new and
# resized ones locked; the antenna rounds below then route every signal
# wire again. Sign-off of run 018 left hold -0.20 ns at ss and -0.22 ns at
# tt on scan links in the codeword queue.
# Run 020 repaired hold in all three modes with a 0.1 ns margin: hold passed
# at sign-off, but the shift session's 575 buffers (464 ends at ff within
# the margin, against 9 that sign-off found missing in run 019) took
# slow-mode setup from -0.75 to -1.44 ns, on the program FIFO's write
# toggles, whose fanout serves both the crossing that shift mode times as
# one clock and the slot enables. Hold is therefore repaired by
# repair_timing in fast and slow mode, where the codeword queue's scan links
# miss too, with 0.05 ns. Shift mode gets a session of its own that delays
# only the start of the crossings between the trees (shift_hold below).
set hold_modes {fast slow shift}
set hold_margin 0.05
set eco_setup_margin 0.3
# The repair after the antenna rounds works to a smaller margin, since only
# the kept-guide route of its own changes follows it.
set close_setup_margin 0.1
# The sizing after the route that follows it (phase size) works to
# size_setup_margin. The last route from the kept guides then costs the
# longest paths about 0.1 ns: fab_alive_at_cmp to
# front.decompressor.run_carry[0] (some 22 gates) read +0.109 and +0.086
# ns in the size sessions of runs 039 and 041 and +0.0002 and -0.0008 ns at
# their sign-off; in run 041 the route took 61 ps from the path's arrival
# and 23 ps from its capture clock (record of runs 040 to 042). Until run
# 041 the size sessions worked to close_setup_margin (0.1 ns).
set size_setup_margin 0.2
# the touch sessions after the diodes (below)
set touch_setup_margin 0.05
# Its electrical repair in fast mode resizes drivers to a margin on
# slew and capacitance, and the buffers that it adds are removed again: the
# close repair's buffers (wire* and load_slew*, mostly clkbuf_1) were timed
# on the placement estimate and drove 58 of the 128 drivers over the slew
# limit at ss in run 032's sign-off, at up to 153 fF. On run 032's final
# block (record of run 033), the repair with its 527 buffers kept left the
# last route at 139 markers after 18 passes; with them removed, 506 resized
# drivers routed to no marker in 14 passes, and 788 pins missed the slew
# limit and 12 the capacitance limit at ss, against 1,261 and 26 after
# sizing alone, for 0.05 ns of fast-mode setup (-0.28 against -0.23 ns).
set size_electrical_margin 20

# Clock leaves. Sign-off holds the register clock pins to 150 ps at tt. The
# tree stage sizes its clkbuf_8 leaves on the placement estimate, and the
# routes move their wires: in run 034 clk_fab_leaf_30 (14 registers, 85 fF)
# reached 152.2 ps at tt after the last route, against 148.9 ps in run 032,
# and the next leaf 142.1 ps. The ECO reads ss alone, where that leaf read
# 0.249 ns (1.64 times its tt figure), so the fast session of the third
# repair gives every clkbuf_8 leaf over 0.23 ns at ss (about 140 ps at tt)
# a clkbuf_16.
set leaf_slew_limit 0.23
proc size_clock_leaves {} {
  global leaf_slew_limit
  set sized 0
  foreach inst [get_cells -filter "ref_name == sky130_fd_sc_hd__clkbuf_8" *_leaf_*] {
    set name [get_full_name $inst]
    if {![regexp {^[a-z_]+_leaf_[0-9]+$} $name]} {
      continue
    }
    set slew [get_property [get_pins $name/X] slew_max]
    if {$slew > $leaf_slew_limit} {
      # one library a corner is loaded, and any of them names the master
      replace_cell $inst [lindex [get_lib_cells */sky130_fd_sc_hd__clkbuf_16] 0]
      puts [format "eco: clock leaf %s at %.3f ns at ss, now a clkbuf_16" $name $slew]
      incr sized
    }
  }
  puts "eco: $sized clock leaves sized up"
}

# Launch clocks. The tree balancing steps branches down on the placement
# estimate, and the routed compare tree spreads by 1.6 ns at ss, so some
# fast-mode misses start on registers whose clock arrives late: in run 034
# front.codeword_queue.bank_row[13] (5.09 ns, behind clk_cmp_branch_260, a
# clkbuf_1) and fab_alive_at_cmp (4.93 ns, behind clk_cmp_branch_249, a
# clkbuf_4, with the capture clocks of its paths about 0.46 ns earlier;
# design review X21). The fast session of the third repair sizes up the
# leaves and branches that clock the starts of the paths within
# close_setup_margin, one size at a time (clkbuf_1 to clkbuf_16), and keeps
# a change when the worst slack does not fall and the slack under the
# margin, summed over the ends, rises by 5 ps or more. A branch over a
# register on a port path is left alone, since sign-off holds those within
# 0.3 ns of the mean arrival. In the fast session on run 034's 5_3_final
# block (trial, record of runs 036 to 039) it gave clk_cmp_branch_249 a
# clkbuf_8 (the ends of fab_alive_at_cmp from -0.30 to -0.24 ns in sum
# under the margin) and clk_cmp_branch_260 a clkbuf_2 (the worst slack
# from -0.141 to -0.116 ns); on run 034's final block with sign-off's
# parasitics the same steps took fast mode from -0.289 ns (9 ends) to
# -0.263 ns (one end).
set launch_sizes {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16}
proc margin_slack {margin} {
  set sum 0.0
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set sum [expr {$sum + [get_property $path slack] - $margin}]
  }
  return $sum
}
proc clock_cells_of {register} {
  set cells {}
  set pin ""
  foreach candidate [get_pins -of_objects [get_cells $register]] {
    if {[get_property $candidate is_register_clock]} {
      set pin $candidate
      break
    }
  }
  if {$pin eq ""} {
    return {}
  }
  for {set level 0} {$level < 2} {incr level} {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^[a-z_]+_(leaf|branch)_[0-9]+$} [get_full_name $cell]]} {
      break
    }
    lappend cells [get_full_name $cell]
    set pin [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
  }
  return $cells
}
proc port_path_registers {} {
  set port_registers [dict create]
  # the registers that inputs reach on data pins, and those that start
  # paths to outputs (the installed OpenROAD has no all_fanout)
  set ends {}
  foreach path [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![regexp {/(RESET_B|SET_B)$} [get_full_name $pin]]} {
      lappend ends [get_full_name [get_cells -of_objects $pin]]
    }
  }
  foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 100000 -endpoint_path_count 100] {
    lappend ends [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
  }
  foreach name $ends {
    dict set port_registers $name 1
  }
  puts "eco: [dict size $port_registers] registers on port paths"
  return $port_registers
}
proc size_launch_clocks {margin} {
  global launch_sizes
  set port_registers [port_path_registers]
  set sized 0
  for {set round 1} {$round <= 4} {incr round} {
    set starts {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      lappend starts [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    }
    set cells {}
    foreach start [lsort -unique $starts] {
      lappend cells {*}[clock_cells_of $start]
    }
    set kept 0
    foreach name [lsort -unique $cells] {
      set inst [get_cells $name]
      set master [string map {sky130_fd_sc_hd__ {}} [get_property $inst ref_name]]
      set index [lsearch $launch_sizes $master]
      if {$index < 0 || $index == [llength $launch_sizes] - 1} {
        continue
      }
      set on_port 0
      foreach register [dict keys [tree_registers $name/X]] {
        if {[dict exists $port_registers $register]} {
          set on_port 1
          break
        }
      }
      if {$on_port} {
        continue
      }
      # worst_slack_cmd gives seconds, path slacks come in ns
      set worst [expr {[sta::worst_slack_cmd max] * 1e9}]
      set sum [margin_slack $margin]
      set bigger [lindex $launch_sizes [expr {$index + 1}]]
      replace_cell $inst [lindex [get_lib_cells */sky130_fd_sc_hd__$bigger] 0]
      set new_worst [expr {[sta::worst_slack_cmd max] * 1e9}]
      set new_sum [margin_slack $margin]
      set text [format "%s as a %s: worst slack %.3f to %.3f ns, under the margin %.3f to %.3f ns" \
        $name $bigger $worst $new_worst $sum $new_sum]
      if {$new_worst >= $worst - 0.001 && $new_sum >= $sum + 0.005} {
        puts "eco: launch clock $text, kept"
        incr kept
      } else {
        puts "eco: launch clock $text, undone"
        replace_cell $inst [lindex [get_lib_cells */sky130_fd_sc_hd__$master] 0]
      }
    }
    incr sized $kept
    if {!$kept} {
      break
    }
  }
  puts "eco: $sized launch clock sizes kept"
}

# Drivers over the slew or capacitance limit after the electrical repair's
# buffers are removed again. That repair resized 506 drivers of run 034's
# block and buffered the rest; in run 034's sign-off 732 of the 758 slew
# pins at ss (fast mode) hung on nets whose drivers have bigger masters,
# the most on the flow's own buffer trees (buf_4 in lib.tcl's buffer_tree:
# net5433_tree_0_16 with 29 pins, the scan enable trees with up to 22). So
# each driver of a pin over a limit takes the next bigger master of its
# kind, in rounds while the misses fall. Clock tree cells (sized by their
# own steps), SRAMs and ports are left alone.
proc electrical_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line all pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: electrical report line not read: $line"
    }
  }
  return [lsort -unique $pins]
}
proc bigger_master {master} {
  global dont_use
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master all kind drive]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells */${kind}_*] {
    set name [get_name $cell]
    if {![regexp "^${kind}_(\[0-9\]+)\$" $name all size] || $size <= $drive} {
      continue
    }
    set barred 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred && ($best eq "" || $size < $best_drive)} {
      set best $cell
      set best_drive $size
    }
  }
  return $best
}
proc size_electrical_drivers {} {
  for {set round 1} {$round <= 4} {incr round} {
    set misses [electrical_misses]
    set drivers {}
    foreach name $misses {
      set pin [get_pins $name]
      if {$pin eq ""} {
        error "eco: pin $name of the electrical report not found"
      }
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set cell [get_cells -of_objects $driver]
        set cell_name [get_full_name $cell]
        if {[regexp {_(leaf|branch|node|trunk)_?[0-9]*$} $cell_name]} {
          continue
        }
        dict set drivers $cell_name 1
      }
    }
    set sized 0
    foreach cell_name [dict keys $drivers] {
      set cell [get_cells $cell_name]
      set bigger [bigger_master [get_property $cell ref_name]]
      if {$bigger ne ""} {
        replace_cell $cell $bigger
        incr sized
      }
    }
    puts "eco: electrical round $round, [llength $misses] pins over a limit, $sized of [dict size $drivers] drivers sized up"
    if {!$sized} {
      break
    }
  }
  puts "eco: [llength [electrical_misses]] pins over a limit after the sizing"
}

# Clock tree nodes and branches whose loads miss the slew limit at ss
# (from run 055). In run 053, 39 of the 100 slew pins at ss hung on three
# compare tree nets: clk_cmp_node_0011_net (a clkinv_16, the biggest
# clock inverter, 19 pins), clk_cmp_node_0110_net (a clkinv_8, 16 pins)
# and clk_cmp_branch_262_net (a clkbuf_2, 4 pins). Timed on run 053's
# final block with sign-off's parasitics and the cell replaced in place,
# clk_cmp_node_0110 as a clkinv_16 took its branches' inputs from 0.81 to
# 0.57 ns and left setup as it was in every mode, but moved shift-mode
# hold at ff from +0.038 to -0.020 ns, on a crossing from
# program_fifo.read_toggle (below that node) to the fabric tree; with
# clk_cmp_branch_262 as a clkbuf_4 too, fast-mode hold at ff came to
# +0.028 ns. So the fast touch session sizes each such node or branch up
# one size, where its kind has one, ahead of its setup and hold repairs,
# and the slow and shift sessions repair hold after it (the shift session
# puts a delay cell before each crossing end from the compare tree to the
# fabric tree). Leaves are sized by size_clock_leaves.
proc size_clock_nodes {} {
  set drivers {}
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line all name]} {
      if {[string first / $name] < 0} {
        continue
      }
      foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"] {
        set cell_name [get_full_name [get_cells -of_objects $driver]]
        if {[regexp {^[a-z_]+_(node_[01]*|branch_[0-9]+)$} $cell_name]} {
          dict set drivers $cell_name [get_property $driver slew_max]
        }
      }
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: slew report line not read: $line"
    }
  }
  set sized 0
  dict for {cell_name slew} $drivers {
    set cell [get_cells $cell_name]
    set master [get_property $cell ref_name]
    set bigger [bigger_master $master]
    if {$bigger eq ""} {
      puts [format "eco: clock %s (%s, %.3f ns at its output) has no bigger size" $cell_name $master $slew]
      continue
    }
    replace_cell $cell $bigger
    puts [format "eco: clock %s (%s, %.3f ns at its output) now a %s" $cell_name $master $slew [get_name $bigger]]
    incr sized
  }
  puts "eco: $sized clock nodes and branches sized up"
}

# clk_cmp_out. A steady clock loses duty cycle on its way through the
# compare tree to clk_cmp_out, and the rate switch simulation with delays
# failed on it: clk_cmp_out's low pulses were 5.905 ns at ss and 5.939 ns
# at ff in run 039, against 6.0 ns. Timed on run 039's block, the falling
# edge reached clk_cmp_out 100 ps later than the rising edge (after half a
# period) at ss and 48 ps later at ff, of which the output buffer, a buf_4,
# gave 48 ps at ss; as a clkbuf_1, whose output rises more slowly than it
# falls, the difference came to 15 ps at ss and 7 ps at ff, for 65 ps more
# insertion delay and an output slew of 0.24 ns at ss. clk_cmp_out times
# no port, so only its latency moves.
set clock_output_cell sky130_fd_sc_hd__clkbuf_1
proc shape_clock_output {} {
  global clock_output_cell
  set driver [lindex [get_pins -of_objects [get_nets clk_cmp_out] -filter "direction==output"] 0]
  set inst [get_cells -of_objects $driver]
  set master [get_property $inst ref_name]
  if {$master eq $clock_output_cell} {
    return
  }
  set before [format "rise %.3f, fall %.3f ns" [get_property $driver arrival_max_rise] [get_property $driver arrival_max_fall]]
  replace_cell $inst [lindex [get_lib_cells */$clock_output_cell] 0]
  puts [format "eco: clk_cmp_out's driver %s from a %s to a %s: arrival %s, now rise %.3f, fall %.3f ns" \
    [get_full_name $inst] $master $clock_output_cell $before [get_property $driver arrival_max_rise] [get_property $driver arrival_max_fall]]
}

# Capture clocks. An end that still misses setup after the sizing and the
# launch clocks gets a clock delay cell between its leaf and its clock pin
# (insert_buffer -load_pins), the one of capture_delay_cells that gains
# the most, where the worst slack does not fall and the slack under the
# margin rises by 5 ps or more; each cell tried is taken out again by the
# database. The hold repair that follows mends the paths into the end.
# Ends on port paths are left alone. In run 037 the one end left,
# front.decompressor.hold_length[7], launched 0.80 ns after its capture
# clock's early arrival through a mux4_4 and an o21ai_4 that sizing cannot
# grow. In the fast session on run 034's 5_3_final block (trial, record of
# runs 036 to 039) a clkbuf_1 took the worst slack from -0.116 to +0.068
# ns, and a clkdlybuf4s15_1 or a clkdlybuf4s25_1 to +0.109 ns (the next
# end); the clkdlybuf4s15_1 was kept.
set capture_delay_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s25_1}
# takes an inserted buffer out again by the database: remove_buffers stops
# on the global router's incremental mode here (GRT-0703)
proc clock_buffer_of {register pin_name} {
  global block
  set reg [$block findInst $register]
  if {$reg eq "NULL"} {
    set reg [$block findInst [string map {[ \\[ ] \\]} $register]]
  }
  set net [[$reg findITerm $pin_name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: no driver on the clock pin of $register"
}
proc undo_clock_buffer {register pin_name} {
  set inst [clock_buffer_of $register $pin_name]
  set out_net [[$inst findITerm X] getNet]
  set in_net [[$inst findITerm A] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}
proc delay_capture_clocks {margin} {
  global capture_delay_cells block
  set port_registers [port_path_registers]
  set delayed 0
  set tried {}
  for {set round 1} {$round <= 4} {incr round} {
    set ends {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
      set name [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
      if {[lsearch -exact $tried $name] < 0 && ![dict exists $port_registers $name]} {
        lappend ends $name
      }
    }
    set kept 0
    foreach name [lsort -unique $ends] {
      lappend tried $name
      set pin ""
      foreach candidate [get_pins -of_objects [get_cells $name]] {
        if {[get_property $candidate is_register_clock]} {
          set pin $candidate
        }
      }
      if {$pin eq ""} {
        continue
      }
      set worst [expr {[sta::worst_slack_cmd max] * 1e9}]
      set sum [margin_slack $margin]
      set best ""
      set best_sum $sum
      set index 0
      foreach master $capture_delay_cells {
        set buffer_name capture_delay_${delayed}_$index
        insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -net [get_nets -of_objects $pin] \
          -load_pins [list $pin] -buffer_name $buffer_name -net_name ${buffer_name}_net
        set new_worst [expr {[sta::worst_slack_cmd max] * 1e9}]
        set new_sum [margin_slack $margin]
        puts [format "eco: capture clock of %s behind a %s: worst slack %.3f to %.3f ns, under the margin %.3f to %.3f ns" \
          $name $master $worst $new_worst $sum $new_sum]
        undo_clock_buffer $name [get_property $pin lib_pin_name]
        if {$new_worst >= $worst - 0.001 && $new_sum >= $best_sum + 0.005} {
          set best $master
          set best_sum $new_sum
        }
        incr index
      }
      if {$best ne ""} {
        set buffer_name capture_delay_$delayed
        insert_buffer -buffer_cell [lindex [get_lib_cells */$best] 0] -net [get_nets -of_objects $pin] \
          -load_pins [list $pin] -buffer_name $buffer_name -net_name ${buffer_name}_net
        puts "eco: capture clock of $name behind a $best, kept"
        incr delayed
        incr kept
      }
    }
    if {!$kept} {
      break
    }
  }
  puts "eco: $delayed capture clocks delayed"
}

# Port registers. Sign-off holds the clock arrival of every register on a
# port path within 0.5 ns of the mean over its clock's port registers in
# fast mode (0.75 ns in slow mode). In run 056 back.compare.beat_last_q_reg,
# the one register behind clk_cmp_branch_260 (a clkbuf_1 that the balance
# rounds had already stepped down), reached its clock 0.76 ns ahead of the
# mean at ss and failed both. The fast touch session gives each port
# register more than port_clock_window ahead of its tree's mean a delay
# cell between its leaf and its clock pin, the one of port_delay_cells
# that brings it nearest the mean, where the worst setup slack does not
# fall below the touch margin or its value before. A register late against
# the mean gets bigger clock buffers above it (advance_late_port_clock).
# The hold repair that follows mends the paths into the register. With a
# window of 0.35 ns on run 056's diode block (trial 056b) sign-off read
# the compare tree's port registers within 0.441 ns of its mean, from
# back.compare.beat_data_q[52], which the session had read inside the
# window: the flow's mean was 5.219 ns and sign-off's 5.131 ns. The window
# is therefore 0.3 ns.
set port_clock_window 0.3
set port_delay_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
proc register_clock_pin {name} {
  foreach candidate [get_pins -of_objects [get_cells $name]] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  return ""
}
# A port register more than port_clock_window late against its tree's
# mean: in run 064 program_fifo.head_stage.head[3][47] reached its clock
# 0.958 ns after the mean at ss, and the step above only delays early
# registers. Its leaf, then the branch above it (clock_cells_of), takes
# the next bigger clock buffer while that brings the register nearer the
# mean, no other port register of the tree leaves the window, and the
# worst setup slack does not fall below the touch margin or its value
# before; sizing keeps every net.
proc port_window_misses {pins mean} {
  global port_clock_window
  set misses 0
  dict for {name pin} $pins {
    if {abs([get_property $pin arrival_max_rise] - $mean) > $port_clock_window} {
      incr misses
    }
  }
  return $misses
}
proc advance_late_port_clock {name pin mean pins} {
  global touch_setup_margin launch_sizes
  set arrival [get_property $pin arrival_max_rise]
  puts [format "eco: port register %s clock at %.3f ns, late against the mean %.3f ns" $name $arrival $mean]
  foreach cell_name [clock_cells_of $name] {
    while {1} {
      set inst [get_cells $cell_name]
      set master [string map {sky130_fd_sc_hd__ {}} [get_property $inst ref_name]]
      set index [lsearch $launch_sizes $master]
      if {$index < 0 || $index == [llength $launch_sizes] - 1} {
        break
      }
      set bigger [lindex $launch_sizes [expr {$index + 1}]]
      set worst [expr {[sta::worst_slack_cmd max] * 1e9}]
      set floor [expr {min($worst, $touch_setup_margin)}]
      set misses [port_window_misses $pins $mean]
      set old [get_property $pin arrival_max_rise]
      replace_cell $inst [lindex [get_lib_cells */sky130_fd_sc_hd__$bigger] 0]
      set new [get_property $pin arrival_max_rise]
      set new_worst [expr {[sta::worst_slack_cmd max] * 1e9}]
      set new_misses [port_window_misses $pins $mean]
      set text [format "%s as a %s: clock %.3f to %.3f ns, worst slack %.3f to %.3f ns, port registers out of the window %d to %d" \
        $cell_name $bigger $old $new $worst $new_worst $misses $new_misses]
      if {abs($new - $mean) < abs($old - $mean) - 0.005 && $new_worst >= $floor - 0.001 && $new_misses <= $misses} {
        puts "eco: late port register $name, $text, kept"
      } else {
        puts "eco: late port register $name, $text, undone"
        replace_cell $inst [lindex [get_lib_cells */sky130_fd_sc_hd__$master] 0]
        break
      }
    }
  }
  puts [format "eco: port register %s clock at %.3f ns (mean %.3f ns)" $name [get_property $pin arrival_max_rise] $mean]
}
proc delay_early_port_clocks {} {
  global port_clock_window port_delay_cells touch_setup_margin
  set port_registers [port_path_registers]
  set delayed 0
  foreach {tree root} {compare clock_switch.cmp_test_mux.merge/Y fabric fab_test_mux.merge/Y} {
    set pins {}
    foreach name [dict keys [tree_registers $root]] {
      if {![dict exists $port_registers $name]} {
        continue
      }
      set pin [register_clock_pin $name]
      if {$pin ne ""} {
        dict set pins $name $pin
      }
    }
    if {![dict size $pins]} {
      continue
    }
    set sum 0.0
    dict for {name pin} $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    set mean [expr {$sum / [dict size $pins]}]
    puts [format "eco: %d port registers on the %s tree, mean clock arrival %.3f ns" [dict size $pins] $tree $mean]
    dict for {name pin} $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival > $mean + $port_clock_window} {
        advance_late_port_clock $name $pin $mean $pins
        continue
      }
      if {$arrival >= $mean - $port_clock_window} {
        continue
      }
      set worst [expr {[sta::worst_slack_cmd max] * 1e9}]
      set floor [expr {min($worst, $touch_setup_margin)}]
      set best ""
      set best_gap [expr {$mean - $arrival}]
      set index 0
      foreach master $port_delay_cells {
        set buffer_name port_delay_${delayed}_$index
        insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -net [get_nets -of_objects $pin] \
          -load_pins [list $pin] -buffer_name $buffer_name -net_name ${buffer_name}_net
        set new_arrival [get_property $pin arrival_max_rise]
        set new_worst [expr {[sta::worst_slack_cmd max] * 1e9}]
        puts [format "eco: port register %s behind a %s: clock %.3f to %.3f ns (mean %.3f), worst slack %.3f to %.3f ns" \
          $name $master $arrival $new_arrival $mean $worst $new_worst]
        undo_clock_buffer $name [get_property $pin lib_pin_name]
        if {$new_worst >= $floor - 0.001 && abs($new_arrival - $mean) < $best_gap} {
          set best $master
          set best_gap [expr {abs($new_arrival - $mean)}]
        }
        incr index
      }
      if {$best ne ""} {
        set buffer_name port_delay_$delayed
        insert_buffer -buffer_cell [lindex [get_lib_cells */$best] 0] -net [get_nets -of_objects $pin] \
          -load_pins [list $pin] -buffer_name $buffer_name -net_name ${buffer_name}_net
        puts [format "eco: port register %s behind a %s, kept: clock %.3f ns" $name $best [get_property $pin arrival_max_rise]]
        incr delayed
      } else {
        puts "eco: port register $name left: no delay cell keeps the setup slack"
      }
    }
  }
  puts "eco: $delayed port register clocks delayed"
}

# Sessions, each a process of its own, in this order (mk/flow.mk):
#   ECO_EXTRACT=5_route      parasitics of the routed block, ss and ff
#   ECO_REPAIR=record ECO_MODE=slow, shift
#                            setup slacks of every input pin on them, for
#                            the hold guard of the first fast session
#   ECO_REPAIR=hold ECO_MODE=fast, slow, shift
#                            setup sizing and hold on the routed wires
#   (none)                   antenna rounds, each routed again -> 5_3_antenna
#   ECO_EXTRACT=5_3_antenna  parasitics after the antenna rounds
#   ECO_REPAIR=close ECO_MODE=fast, slow, shift
#                            setup sizing and hold on those wires
#   ECO_FINAL=1              a route and antenna check -> 5_3_final
#   ECO_EXTRACT=5_3_final    parasitics of that route
#   ECO_REPAIR=size ECO_MODE=fast, slow, shift
#                            sizing (no new net but for hold) and hold on them
#   ECO_LAST=1               the last route and antenna check -> 5_3_last
#   ECO_ANTENNA=1            diodes on the nets over an antenna ratio, routed
#                            among the kept wires -> 5_3_diodes (make copies
#                            5_3_last over it where that route ended with
#                            markers and not fewer than the last route's)
#   ECO_EXTRACT=5_3_diodes   parasitics of that block
#   ECO_REPAIR=touch ECO_MODE=fast, slow, shift
#                            sizing, port register and capture clock delay
#                            cells, launch clocks and hold on them, the
#                            changed nets' wires taken out
#   ECO_WIRES=1              buffers after the drivers at or near the
#                            slew limit, and the nets whose wires slow
#                            their far loads routed again on met3 and
#                            met4 (global route), the changed nets' wires
#                            taken out -> 5_3_wires
#   ECO_TOUCHED=1            those nets routed among the kept wires
#                            -> 5_3_touched
#   ECO_MARKERS=1            where that route ended with markers, the
#                            nets at them routed again -> 5_3_touched
#                            (where that route ends clean)
#   ECO_TOUCHED_DIODES=1     where that route ended clean and broke a
#                            ratio, diodes routed among its wires
#                            -> 5_3_touched (where their route ends clean)
#   ECO_FILL=1               fillers on 5_3_touched, or on 5_3_diodes where
#                            that route ended with markers -> 5_3_eco
set repair_inputs {record 5_route hold 5_route close 5_3_antenna size 5_3_final touch 5_3_diodes}
set flow_dir $::env(FLOW_DIR)
if {[info exists ::env(ECO_EXTRACT)]} {
  set block_db $flow_dir/$::env(ECO_EXTRACT).odb
} elseif {[info exists ::env(ECO_REPAIR)]} {
  set phase $::env(ECO_REPAIR)
  set mode_index [lsearch $hold_modes $::env(ECO_MODE)]
  if {$mode_index > 0 && $phase ne "record"} {
    set block_db $flow_dir/5_3_${phase}_[lindex $hold_modes [expr {$mode_index - 1}]].odb
  } else {
    set block_db $flow_dir/[dict get $repair_inputs $phase].odb
  }
} elseif {[info exists ::env(ECO_FINAL)]} {
  set block_db $flow_dir/5_3_close_[lindex $hold_modes end].odb
} elseif {[info exists ::env(ECO_ANTENNA)]} {
  set block_db $flow_dir/5_3_last.odb
} elseif {[info exists ::env(ECO_WIRES)]} {
  set block_db $flow_dir/5_3_touch_[lindex $hold_modes end].odb
} elseif {[info exists ::env(ECO_TOUCHED)]} {
  set block_db $flow_dir/5_3_wires.odb
} elseif {[info exists ::env(ECO_TOUCHED_DIODES)] || [info exists ::env(ECO_MARKERS)]} {
  set block_db $flow_dir/5_3_touched.odb
} elseif {[info exists ::env(ECO_FILL)]} {
  # the touched nets' route must have ended without a marker
  set file [open $flow_dir/reports/5_3_touched_markers.txt]
  set touched_markers [string trim [read $file]]
  close $file
  if {![string is integer -strict $touched_markers]} {
    error "eco: no marker count for the touched nets' route"
  }
  set block_db $flow_dir/[expr {$touched_markers == 0 ? "5_3_touched" : "5_3_diodes"}].odb
  puts "eco: fillers on $block_db, the touched nets' route having ended with $touched_markers markers"
} elseif {[info exists ::env(ECO_LAST)]} {
  set block_db $flow_dir/5_3_size_[lindex $hold_modes end].odb
} else {
  set block_db $flow_dir/5_3_hold_[lindex $hold_modes end].odb
}
# a diode session handed over after a pin without an access point
# (route_until_done below) goes on from the block that it wrote
if {[info exists ::env(ECO_RETRY)]} {
  set block_db $flow_dir/5_3_retry.odb
}
read_db $block_db
set block [ord::get_db_block]

# Parasitics, one corner a session, as the sign-off command extracts them:
# OpenRCX with the kit's max rules for ss and min rules for ff, and the cut
# resistances of the kit's technology view. Until run 031 the repairs read
# one extraction with the flow's nominal rules in every scene, and read
# fast-mode setup 0.16 ns better than sign-off on the same block (-0.23
# against -0.39 ns at front.decompressor.hold_length[7]). Extraction changes
# the routed wires in the block (it drops the router's patches), and the
# router then stopped on non-orthogonal wires (DRT-1010), so the parasitics
# come from sessions of their own.
if {[info exists ::env(ECO_EXTRACT)]} {
  set corner $::env(ECO_CORNER)
  foreach {layer ohms} [cut_resistances] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get {ss max ff min} $corner].calibre
  write_spef $flow_dir/$::env(ECO_EXTRACT)_$corner.spef
  exit
}

# The global route stage's layers and capacity adjustments (flow/route.tcl).
# The global router keeps neither in the database, so every session that
# routes globally, incrementally too, sets them again. Run 032's first
# attempt left them out of its incremental routes; its second, with them,
# began its first reroute from the kept guides with the same 39,701
# markers, so they were not the cause of that reroute's slow convergence.
proc routing_settings {{low_adjustment ""}} {
  global min_layer max_layer
  set_routing_layers -signal $min_layer-$max_layer -clock met3-$max_layer
  set adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
  if {$low_adjustment ne ""} {
    dict set adjustments met1 $low_adjustment
    dict set adjustments met2 $low_adjustment
  }
  foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# a cell counts as changed if its master, place or any pin's net changed
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [expr {$net eq "NULL" ? "-" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}

# The hold on the port nets is stored in the database, and the antenna
# repair of run 020's first attempt then stopped on a diode for rst_cmp_n
# (ODB-0373), so each session releases them before it writes.
proc hold_ports {{hold 1}} {
  set port_nets 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      if {$hold} {
        set_dont_touch [get_nets [$net getName]]
      } else {
        unset_dont_touch [get_nets [$net getName]]
      }
      incr port_nets
    }
  }
  puts "eco: $port_nets port nets [expr {$hold ? {held out of} : {released after}}] the repair"
}

# Only new and resized cells are legalised; every other cell is locked
# around the legaliser and placed again after it. Returns the changed count.
proc legalize_changed {before} {
  set block [ord::get_db_block]
  set changed 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [cell_state $inst]
    set moving [expr {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [lindex $state 0]}]
    if {$moving || [dict get $before $name] ne $state} {
      incr changed
    }
    if {!$moving && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $changed
}

# Shift mode: scan_clk clocks both trees, and reaches the fabric tree's
# registers earlier than the compare tree's (0.61 ns at ff on run 025's
# worst path). In run 025, 86 ends in the program FIFO's head stage
# (compare tree) missed hold at ff, worst -0.14 ns, and 20 at tt, on paths
# from 40 of the FIFO's slot words (fabric tree) through the read select.
# Every such start drove only two gates of that select and the scan input
# of the next register in its chain. In fast and slow mode these paths
# cross from clk_fab to the compare clock under a max delay of one compare
# period, while the head stage's other inputs carry fast-mode setup misses
# (the fill index, -0.69 ns in run 025), so a hold buffer at the ends, where
# repair_timing puts it, would cost setup. Each start of a shift-mode hold
# miss from the fabric tree to the compare tree therefore gets a delay cell
# between its output and those of its loads that lie on a path within the
# margin, while its scan link and its other loads stay direct. A start
# with other kinds of loads, and a miss of another kind, is left for the
# report. The cell is the smallest whose delay at ff with a light load
# covers the miss and the margin; the hold guard (flow/hold_guard.tcl)
# then takes out each cell that would cost the other modes' setup.
set shift_delay_cells {
  sky130_fd_sc_hd__dlygate4sd1_1 0.10
  sky130_fd_sc_hd__dlygate4sd3_1 0.33
}
proc tree_registers {root} {
  set registers {}
  foreach inst [sta::all_registers -cells] {
    dict set registers $inst 1
  }
  set found {}
  set seen [dict create]
  set queue [list [sta::find_pin $root]]
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    if {[dict exists $seen $pin]} {
      continue
    }
    dict set seen $pin 1
    if {[$pin is_driver]} {
      set pins [$pin connected_pin_iterator]
      while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_load] && ![dict exists $seen $other]} {
          lappend queue $other
        }
      }
      $pins finish
    } elseif {![$pin is_top_level_port]} {
      set inst [$pin instance]
      if {[dict exists $registers $inst]} {
        dict set found [get_full_name $inst] 1
        continue
      }
      set pins [$inst pin_iterator]
      while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_driver]} {
          lappend queue $other
        }
      }
      $pins finish
    }
  }
  return $found
}

# The new nets have no parasitics until the route, so the margin is twice
# the other modes', and the rounds go on while they find new starts: on run
# 025's block the first round (86 ends) gave 42 starts, and the next worst
# paths to the same ends then missed.
set shift_hold_margin 0.1
proc shift_hold {} {
  global shift_hold_margin
  set done {}
  for {set round 1} {$round <= 4} {incr round} {
    set added [shift_hold_round $shift_hold_margin $done]
    puts "eco: shift hold round $round, [llength $added] starts"
    if {![llength $added]} {
      break
    }
    lappend done {*}$added
  }
}

# Shift mode, the other way round. After the diodes, the touch session's
# shift hold left ends of other kinds: run 045's sign-off read -0.015 ns at
# ff in shift mode from program_fifo.read_toggle[5] (compare tree) to
# program_fifo.read_toggle_sync.stage1_q[5] (fabric tree), and run 047's
# shift touch session -0.01 ns there, with 146 ends of other kinds within
# shift_hold_margin (run 042's sign-off: +0.025 ns). In the touch session
# each shift-mode hold miss within hold_margin from the compare tree to
# the fabric tree gets a delay cell before its end's data pin alone, so
# that no other load of the net slows: there, the first stage of a
# synchroniser, which fast and slow mode hold to a max delay. The cell is
# the smallest of shift_delay_cells whose delay covers the miss and the
# margin. A first version took only ends that were the sole load of their
# net, and left all 14 (the nets carry diodes, and some a second load).
proc shift_hold_ends {hold_margin} {
  global shift_delay_cells block
  set fabric [tree_registers fab_test_mux.merge/Y]
  set compare [tree_registers clock_switch.cmp_test_mux.merge/Y]
  set needs {}
  foreach scene {shift shift_ff} {
    foreach path [find_timing_paths -scenes $scene -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
      set start_name [get_full_name [get_property $path startpoint]]
      set start_name [string range $start_name 0 [expr {[string last / $start_name] - 1}]]
      set end_pin [get_full_name [get_property $path endpoint]]
      set end_name [string range $end_pin 0 [expr {[string last / $end_pin] - 1}]]
      if {![dict exists $compare $start_name] || ![dict exists $fabric $end_name] || ![string match */D $end_pin]} {
        continue
      }
      set need [expr {$hold_margin - [get_property $path slack]}]
      if {![dict exists $needs $end_name] || [dict get $needs $end_name] < $need} {
        dict set needs $end_name $need
      }
    }
  }
  set index 0
  set skipped {}
  dict for {end_name need} $needs {
    set inst [$block findInst $end_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $end_name]]
    }
    set input [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm D]}]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      lappend skipped $end_name
      continue
    }
    set cell {}
    foreach {master delay} $shift_delay_cells {
      set cell $master
      if {$delay >= $need} {
        break
      }
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins [get_pins "[$inst getName]/D"] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name shift_touch_end_$index -net_name shift_touch_end_${index}_net
    puts [format "eco: shift hold, %s (miss %.3f ns with the margin) gets %s before its data pin" $end_name $need $cell]
    incr index
  }
  puts "eco: shift hold, $index delay cells before ends; [llength $skipped] ends left on a port net or without a data net: [lrange $skipped 0 9]"
}

# The session before the antenna rounds kept run 031's names for its cells,
# shift_hold_ROUND_INDEX; the sessions after them name their own
# shift_close_ROUND_INDEX and shift_size_ROUND_INDEX, so that no name is
# taken twice.
proc shift_cell_name {done index} {
  global phase
  set prefix [dict get {hold shift_hold close shift_close size shift_size touch shift_touch} $phase]
  return ${prefix}_[llength $done]_$index
}

proc shift_hold_round {hold_margin done} {
  global shift_delay_cells block
  set fabric [tree_registers fab_test_mux.merge/Y]
  set compare [tree_registers clock_switch.cmp_test_mux.merge/Y]
  # Each head stage bit reads one word of every slot, so every path to an
  # end counts. The largest miss of each start over both scenes, ss and ff:
  set needs {}
  set others {}
  foreach scene {shift shift_ff} {
    foreach path [find_timing_paths -scenes $scene -path_delay min -group_path_count 100000 -endpoint_path_count 64 -unique_paths_to_endpoint -slack_max $hold_margin] {
      set start_name [get_full_name [get_property $path startpoint]]
      set start_name [string range $start_name 0 [expr {[string last / $start_name] - 1}]]
      set end_name [get_full_name [get_property $path endpoint]]
      set end_name [string range $end_name 0 [expr {[string last / $end_name] - 1}]]
      if {![dict exists $fabric $start_name] || ![dict exists $compare $end_name]} {
        dict set others $end_name 1
        continue
      }
      set need [expr {$hold_margin - [get_property $path slack]}]
      if {![dict exists $needs $start_name] || [dict get $needs $start_name] < $need} {
        dict set needs $start_name $need
      }
    }
  }
  set skipped {}
  set index 0
  set added {}
  dict for {start_name need} $needs {
    if {$start_name in $done} {
      # a start that has its delay cell and still misses is left for the
      # report
      lappend skipped $start_name
      continue
    }
    # the database keeps the brackets of a flattened name escaped, which
    # the timer's names leave out
    set inst [$block findInst $start_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $start_name]]
    }
    set output [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm Q]}]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      lappend skipped $start_name
      continue
    }
    set net [$output getNet]
    # Only the loads on a path that misses hold in shift mode go behind the
    # cell: in run 064 the cells after program_fifo.write_toggle[10] drove
    # every load of its net, its setup paths to fetch.config_line among
    # them, and fast-mode setup missed by 1.160 ns there.
    set loads {}
    set links 0
    set quick 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        incr links
        continue
      }
      set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[get_property [sta::find_pin [string map {\\ {}} $load]] slack_min] < $hold_margin} {
        lappend loads $load
      } else {
        incr quick
      }
    }
    if {$links > 1 || ![llength $loads] || [llength [$net getBTerms]]} {
      lappend skipped $start_name
      continue
    }
    set cell {}
    foreach {master delay} $shift_delay_cells {
      set cell $master
      if {$delay >= $need} {
        break
      }
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins [get_pins $loads] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name [shift_cell_name $done $index] -net_name [shift_cell_name $done $index]_net
    puts [format "eco: shift hold, %s (miss %.3f ns with the margin) drives %d loads through %s, %d loads direct" $start_name $need [llength $loads] $cell $quick]
    lappend added $start_name
    incr index
  }
  puts "eco: shift hold, $index delay cells; [llength $skipped] starts left with other loads or a cell already: [lrange $skipped 0 9]; [dict size $others] ends of other kinds within the margin left: [lrange [dict keys $others] 0 9]"
  return $added
}

# Setup after the diodes. Their route keeps the last route's wires, but
# rips up and routes again those round its markers, clock nets among them:
# on run 042's last route, with diodes on every net over a ratio (trial A
# in the record of runs 044 to 047) and without diodes on clock nets (run
# 045), clk_cmp_node_1000_net came out with 41 fF less wire at ss, its 32
# branches clocked 58 to 66 ps sooner, and fast-mode setup from
# fab_alive_at_cmp to front.decompressor.run_carry[0], captured below it,
# went from +0.017 ns to -0.020 and -0.034 ns. The touch sessions repair
# on the diodes' extraction, one mode a session, as the size sessions do
# (sizing, launch clocks and a capture clock delay cell in fast mode, hold
# in every mode), to touch_setup_margin; every net on a changed cell loses
# its wires, and the touched session routes those nets among the kept
# wires. In a trial on run 042's last route, a repair_design that changed
# 66 cells and added 14 buffers had its 128 nets routed so, among every
# other wire, with no marker after 4 passes (record of runs 044 to 047,
# trial D). Their margin, touch_setup_margin, is set with the other
# margins at the head of this file.

proc destroy_changed_wires {before} {
  global block
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set destroyed 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed nets on changed cells destroyed"
}

# Slew misses of the last route (ECO_WIRES, after the touch sessions). On
# run 049's block, timed at ss in fast mode as sign-off times it, 330 pins
# missed the slew limit, on 82 nets (record of runs 050 and after). On 42
# of them the driver's own slew was within the limit and the wire slowed
# the far loads: those routes ran up to 1.6 mm on met1 and met2, whose
# minimum-width wires have about 0.9 ohm/um, against about 0.16 ohm/um on
# met3 and met4. On the other 40 the driver itself was over the limit, 17
# of them an a222oi_1, which has no bigger size, and most of them with over
# 1.4 ns of setup slack. Each touch session writes, for the nets with a
# load over wires_pick at ss, the slew at the driver and at the worst
# load, the pins' span, and the setup slack at ss and the hold slack at ff
# through the driver in its mode (one mode a session, since with every
# mode loaded the generated clocks' latencies mix). The wires session then
#  - buffers each driver over the limit, or within wires_driver_margin of
#    it, that is no buffer or clock cell itself, where every path through
#    it keeps wires_setup_guard of setup slack at ss in every mode; the
#    buffer stands beside the driver and drives the net's loads;
#  - routes again, in the clock nets' layer range (met3 and met4), each net
#    whose far loads miss the limit by the wire (a load over wires_pick,
#    wires_gap above its driver, the pins spanning wires_span or more),
#    where every path through it keeps wires_setup_guard of setup slack
#    and wires_hold_guard of hold slack at ff in every mode; a buffered
#    net counts by its span. A lower resistance lets the driver see more
#    of the wire's capacitance: in a trial that rerouted fab_alive_at_cmp
#    so, its register's clock to output grew by 89 ps and fast-mode setup
#    fell from +0.061 to -0.050 ns, hence the setup guard.
# The installed global router takes one layer range for signal nets and
# one for clock nets (set_routing_layers), none for a single net. It keeps
# a net of type CLOCK that reaches no register clock pin to the clock
# range, so those nets are typed CLOCK around an incremental global route
# and SIGNAL again after it. Its incremental mode routes a changed net
# again only where its pins moved, and otherwise keeps the net's guides,
# so one load of each such net is disconnected before that route begins
# and connected again inside it. The buffered and rerouted nets lose their
# wires, and the touched route routes them among the kept wires. Ports'
# nets, nets that an SRAM drives and clock nets are left, and nets into an
# SRAM get no buffer beside their driver.
set wires_limit 0.75
set wires_driver_margin 0.03
set wires_setup_guard 0.5
set wires_pick 0.70
set wires_gap 0.05
set wires_span 150.0
set wires_hold_guard 0.15
set wires_low_adjustment ""
set wires_small_buffer sky130_fd_sc_hd__buf_4
set wires_big_buffer sky130_fd_sc_hd__buf_8
# Load groups (from run 053). The nets that run 052 routed again and that
# stayed wire-bound were buffer-tree nets, a buf_16 or clkbuf_16 driving 2
# to 25 pins over 800 to 1,500 um of span, with 1.5 to 2.8 mm of wire, 0.4
# to 0.5 pF at ss. Many of their pins are antenna diodes along the wire:
# net7890 drives two SRAM address pins 900 um apart and 22 diodes, 12 of
# which missed the slew limit. On met1 and met2 the far pins are slow, and
# on met3 and met4 (trial I) the driver itself goes over the limit, as the
# load is more than a buf_16 drives within it. Such a net with
# wires_cluster_loads pins or more past its driver is split, nets into an
# SRAM too: its pins farther than wires_near from the driver are cut in
# two along the longer side of their box until each group spans at most
# wires_cluster_span (half-perimeter), each group gets a buffer (buf_8 for
# more than four pins) at the pin nearest its centre of gravity, and the
# driver keeps the near pins and drives the groups' buffers. No buffer may
# end more than wires_displacement_limit from its place after legalising.
# A trunk that still spans wires_trunk_span or more is routed again in the
# clock layer range, where its hold guard allows.
set wires_cluster_loads 4
set wires_near 100.0
set wires_cluster_span 250.0
set wires_trunk_span 300.0
set wires_displacement_limit 40.0
# A trunk that still spans wires_trunk_span after the split, on a net with
# wires_two_level_guard of setup slack in every mode (two buffers on a
# path), is split once more: its far pins (the groups' buffers) are cut
# into groups of at most wires_trunk_cluster_span, and each group of two
# or more gets a wires_big_buffer. In a trial on run 052's touch sessions
# this took the slew pins at ss from 100 (one level) to 74; two of those
# 74 were buf_4 trunk groups over 500 um, hence the bigger buffer.
set wires_trunk_cluster_span 500.0
set wires_two_level_guard 1.0
# A driver at wires_slow_driver or slower is buffered whatever its setup
# slack: the buffer costs less than the slow edge costs the driver and its
# loads. On run 053's touched block _39626_ (an o21ai_4, the biggest of
# its kind) drove 100 fF at 1.10 ns of slew at ss, taking 1.02 ns itself
# and 0.42 ns in the o21ai_1 after it, on a fast-mode path with 0.15 ns of
# setup slack; a buf_8 beside it takes about 0.3 ns to drive that load
# from an edge of about 0.2 ns (the library's tables at ss).
set wires_slow_driver 1.0
# SRAM outputs (from run 054). Run 052 left 13 SRAM outputs over their
# capacitance limit at ss (27.56 fF), none of them an SRAM's own slew
# miss, and most with over 1 ns of setup slack in every mode. Run 020 had
# put a buffer on each such output in its hold sessions, before the
# routes of the second and third repairs and with a slower route; that
# route stuck beside an SRAM's pin edge, and the buffers went out again.
# Here each one over wires_sram_pick at ss (90% of the limit, since the
# touched route changes wires near them: 9 were over the limit on run
# 052's touch sessions, 14 at sign-off of run 053) with wires_setup_guard
# of setup slack in every mode gets a wires_sram_buffer beside its pin,
# driving the net's loads, after every repair, and the touched route
# routes the two nets among the kept wires.
set wires_sram_pick 0.0248
set wires_sram_buffer sky130_fd_sc_hd__buf_4


# the span of a net's pins (the cells' origins), in microns
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# the worst slack of the paths through a pin in a scene; an untimed pin
# reads 1e9
proc slack_through {pin scene min_max} {
  set worst 1e9
  foreach path [find_timing_paths -through $pin -scenes $scene -path_delay $min_max] {
    set slack [get_property $path slack]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# a net or an instance by the timer's name, whose brackets the database
# may hold escaped
proc find_db_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}
proc find_db_net {name} {
  return [find_db_object Net $name]
}

# the centre of an instance, in database units
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# where a pin is, in database units: its shapes' centre, or its cell's
# (an SRAM's pins lie on its edge, far from its centre)
proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  return [inst_centre [$iterm getInst]]
}

# Loads {x y pin} cut in two at the median of the longer side of their box
# until each group spans at most span (database units, half-perimeter).
proc bisect_loads {loads span} {
  if {[llength $loads] < 2} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 0]
    lappend ys [lindex $load 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_loads [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [bisect_loads [lrange $sorted $half end] $span]]
}

# Splits a net's far loads into groups, each behind a buffer at the load
# nearest the group's centre of gravity (a centre may fall on an SRAM; see
# wires_cluster_loads). Returns {buffer x y net} for each buffer, x and y
# where it was asked for, in database units.
proc split_loads {net_name net driver_inst index_name {span ""} {min_group 1} {master ""}} {
  global wires_near wires_cluster_span wires_small_buffer wires_big_buffer
  upvar $index_name index
  if {$span eq ""} {
    set span $wires_cluster_span
  }
  lassign [inst_centre $driver_inst] dx dy
  set near_limit [ord::microns_to_dbu $wires_near]
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [pin_place $iterm] x y
    if {abs($x - $dx) + abs($y - $dy) > $near_limit} {
      lappend far [list $x $y [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    }
  }
  set made {}
  foreach group [bisect_loads $far [ord::microns_to_dbu $span]] {
    if {[llength $group] < $min_group} {
      continue
    }
    set sx 0
    set sy 0
    set pins {}
    foreach load $group {
      set sx [expr {$sx + [lindex $load 0]}]
      set sy [expr {$sy + [lindex $load 1]}]
      lappend pins [lindex $load 2]
    }
    set gx [expr {$sx / [llength $group]}]
    set gy [expr {$sy / [llength $group]}]
    set best ""
    foreach load $group {
      set distance [expr {abs([lindex $load 0] - $gx) + abs([lindex $load 1] - $gy)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        lassign $load cx cy
      }
    }
    if {abs($cx - $dx) + abs($cy - $dy) <= $near_limit} {
      continue
    }
    set pin_objects [get_pins $pins]
    if {[llength $pin_objects] != [llength $pins]} {
      error "eco: [llength $pin_objects] of the [llength $pins] loads of a group of $net_name found"
    }
    incr index
    set group_master $master
    if {$group_master eq ""} {
      set group_master [expr {[llength $pins] > 4 ? $wires_big_buffer : $wires_small_buffer}]
    }
    # the new buffer is the one load of the net that was not there before
    # (insert_buffer may add a number to the names given)
    set old_loads {}
    foreach iterm [$net getITerms] {
      dict set old_loads [[$iterm getInst] getName] 1
    }
    insert_buffer -net $net_name -load_pins $pin_objects -buffer_cell $group_master \
      -location [list [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]] \
      -buffer_name wires_group_$index -net_name wires_group_${index}_net
    set buffer ""
    foreach iterm [$net getITerms] {
      if {![dict exists $old_loads [[$iterm getInst] getName]]} {
        if {$buffer ne "" || ![$iterm isInputSignal] || [[$iterm getInst] getMaster] ne [[ord::get_db] findMaster $group_master]} {
          error "eco: more than one new load, or not a $group_master, on $net_name after its group buffer $index"
        }
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      error "eco: the group buffer $index of $net_name not found on it"
    }
    set group_net [[$buffer findITerm X] getNet]
    if {$group_net eq "NULL" || [llength [$group_net getITerms]] != [llength $pins] + 1} {
      error "eco: the group buffer [$buffer getName] of $net_name does not drive its [llength $pins] loads"
    }
    lappend made [list $buffer $cx $cy $group_net]
    puts [format "eco: %s, %d loads at %.0f um from the driver behind %s %s" $net_name [llength $pins] \
      [ord::dbu_to_microns [expr {abs($cx - $dx) + abs($cy - $dy)}]] [$buffer getName] $group_master]
  }
  return $made
}

# The second level of a split net (see wires_trunk_cluster_span).
proc split_trunk {net_name net inst setup index_name} {
  global wires_two_level_guard wires_trunk_span wires_trunk_cluster_span wires_big_buffer
  upvar $index_name index
  if {$setup < $wires_two_level_guard || [pin_span $net] < $wires_trunk_span} {
    return {}
  }
  set made [split_loads $net_name $net $inst index $wires_trunk_cluster_span 2 $wires_big_buffer]
  if {[llength $made]} {
    puts "eco: $net_name trunk split again into [llength $made] groups"
  }
  return $made
}

# 0: a net that the session leaves (special, clock, on a port, driven by
# an SRAM); 1: one that it may route on met3 and met4 or split into groups
# (into an SRAM); 2: one that it may also buffer beside its driver
proc wires_candidate {net} {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    return 0
  }
  set kind 2
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      if {[$iterm isOutputSignal]} {
        return 0
      }
      set kind 1
    }
  }
  return $kind
}

# In a touch session: each net with a load over wires_pick at ss in this
# mode (the SRAMs' own pin limit left out), with its driver, the slews,
# the span and the slacks through the driver.
proc write_wires_slacks {file_name mode} {
  global wires_pick block
  set_max_transition $wires_pick [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -scenes $mode -violators -no_line_splits
  set text [sta::redirect_string_end]
  set worst_load {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\(VIOLATED\)} $line all name limit slew]} {
      if {$limit < $wires_pick} {
        continue
      }
      set net_name [get_full_name [get_nets -of_objects [get_pins $name]]]
      if {![dict exists $worst_load $net_name] || [dict get $worst_load $net_name] < $slew} {
        dict set worst_load $net_name $slew
      }
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: slew report line not read: $line"
    }
  }
  set file [open $file_name w]
  dict for {net_name slew} $worst_load {
    set drivers [get_pins -of_objects [get_nets $net_name] -filter "direction==output"]
    if {[llength $drivers] != 1} {
      puts $file [list $net_name drivers [llength $drivers]]
      continue
    }
    set driver [lindex $drivers 0]
    set net [find_db_net $net_name]
    if {$net eq "NULL"} {
      error "eco: net $net_name not found in the database"
    }
    puts $file [list $net_name driver [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name] \
      [format %.4f [get_property $driver slew_max]] [format %.4f $slew] [format %.1f [pin_span $net]] \
      [format %.4f [slack_through $driver $mode max]] [format %.4f [slack_through $driver ${mode}_ff min]]]
  }
  close $file
  puts "eco: [dict size $worst_load] nets with a load over $wires_pick ns at ss in $mode mode written"
}

# In a touch session: each SRAM output over wires_sram_pick at ss in this
# mode, with its net and capacitance, and the setup slack at ss and the
# hold slack at ff through it.
proc write_sram_loads {file_name mode} {
  global wires_sram_pick
  set_max_capacitance $wires_sram_pick [current_design]
  sta::redirect_string_begin
  report_check_types -max_capacitance -scenes $mode -violators -no_line_splits -digits 5
  set text [sta::redirect_string_end]
  set file [open $file_name w]
  set count 0
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\(VIOLATED\)} $line all name limit load]} {
      if {[string first / $name] < 0} {
        # a port
        continue
      }
      set pin [get_pins $name]
      set inst [find_db_object Inst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL"} {
        error "eco: the cell of $name not found in the database"
      }
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      puts $file [list $name [get_full_name [get_nets -of_objects $pin]] $load $limit \
        [format %.4f [slack_through $pin $mode max]] [format %.4f [slack_through $pin ${mode}_ff min]]]
      incr count
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: capacitance report line not read: $line"
    }
  }
  close $file
  puts "eco: $count SRAM outputs over $wires_sram_pick pF at ss in $mode mode written"
}

# Setup sizing and hold in one mode: the routed block's parasitics in that
# mode's scenes, the constraints again so that the port budgets follow the
# tree. The global router's incremental mode runs around the repair, so
# that the changed nets get new guides and every other net keeps its own.
if {[info exists ::env(ECO_REPAIR)]} {
  set mode $::env(ECO_MODE)
  set stage 5_3_${phase}_$mode
  set ::clock_tree_built 1
  read_timing_corners $mode
  set_dont_use $dont_use
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding
  set extracted [dict get $repair_inputs $phase]
  read_spef -corner $mode $flow_dir/${extracted}_ss.spef
  read_spef -corner ${mode}_ff $flow_dir/${extracted}_ff.spef
  read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
  if {$phase eq "record"} {
    write_setup_record $flow_dir/reports/${stage}_setup.txt
    exit
  }
  # the floor of guard_hold_cells: the phase's setup margin, and for the
  # hold phase, which the close sessions' setup repair follows, theirs
  set guard_margin [dict get [list hold $close_setup_margin close $close_setup_margin size $size_setup_margin \
    touch $touch_setup_margin] $phase]
  report_modes ${stage}_before $mode
  report_hold_ff ${stage}_before $mode
  remove_fillers
  hold_ports
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }
  set places [cell_places]
  routing_settings
  global_route -start_incremental
  # SRAM outputs over their capacitance limit are not buffered here: in
  # run 020 a buffer beside each of 28 such pins crowded the pin edge of
  # front.prefetch.store_high, and the ECO's last route stuck at 25 markers
  # there (shorts to the macro and the supply, which sign-off's routing and
  # lvs checks failed)
  if {$mode eq "shift"} {
    set before_hold [cell_names]
    shift_hold
    if {$phase eq "touch"} {
      shift_hold_ends $hold_margin
    }
    guard_hold_cells $before_hold $phase $mode $guard_margin "shift hold"
  } else {
    # Setup by sizing and pin swaps alone, which keep every net, ahead of
    # the hold repair. The antenna rounds' reroutes cost fast-mode setup
    # 0.78 ns in run 027 (-0.87 ns routed, -1.65 ns at sign-off), so the
    # sizing ahead of them works to a margin of eco_setup_margin, and the
    # sizing after them to close_setup_margin. Without the global router's
    # incremental mode, its callback stopped the first resize with a
    # segmentation fault (GlobalRouter::addDirtyNet). On run 027's routed
    # block the fast session took setup from -0.87 ns to +0.24 ns on clk_cmp
    # and -0.01 ns on clk_fab, with 365 cells sized up and 57 pin swaps.
    #
    # After the antenna rounds the fast session first repairs slew and
    # capacitance on the extracted wires. On run 031's final block, with
    # sign-off's parasitics, that resized 112 cells and added 110 buffers
    # on 290 nets, and the slew and capacitance misses at ss fell from
    # 2,156 pins to 855 (placement estimate for the new nets); four hold
    # ends followed. The close sessions may also buffer and clone for
    # setup, since every net is routed again after them: sizing alone
    # stopped at -0.095 ns there (from -0.395 ns), on
    # front.decompressor.hold_length[7] behind a mux4.
    #
    # The size sessions follow a route from the kept guides, the close
    # sessions' new nets routed. On run 032's final block, with sign-off's
    # parasitics, sizing alone took fast mode from -0.547 to -0.140 ns (34
    # cells resized, 25 pin swaps, 2 hold buffers; record of run 032), where
    # the close repair's buffers had been timed on the placement estimate.
    # They add no net, but for hold, so that the last route from the kept
    # guides has few new nets to route.
    if {$phase eq "hold"} {
      repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal \
        -skip_last_gasp -max_passes 50 -max_iterations 1000 -verbose
    } elseif {$phase eq "size"} {
      if {$mode eq "fast"} {
        repair_design -slew_margin $size_electrical_margin -cap_margin $size_electrical_margin -verbose
        # The buffers that the electrical repair adds go again, and its
        # resized drivers stay.
        set added {}
        foreach inst [$block getInsts] {
          if {![dict exists $before [$inst getName]]} {
            lappend added [$inst getName]
          }
        }
        # remove_buffers with no instance removes every buffer, the clock
        # trees' too, so the list is checked first
        if {[llength $added]} {
          set cells [get_cells $added]
          if {[llength $cells] != [llength $added]} {
            error "eco: [llength $cells] of the [llength $added] added buffers found"
          }
          remove_buffers {*}$cells
        }
        puts "eco: electrical repair's [llength $added] buffers removed again"
        # The nets that those buffers split and that their removal joined
        # again lost their parasitics (527 partly annotated drivers on run
        # 034's block), and the timing fell back to the wire load model: on
        # run 034's block fab_alive_at_cmp to front.codeword_queue.bank_opcode[3]
        # read 15.455 ns of arrival there, and 16.012 ns with the extraction
        # read again, against 16.039 ns at sign-off after the last route. The
        # nets are the routed ones again, so the extraction is read again.
        read_spef -corner $mode $flow_dir/${extracted}_ss.spef
        read_spef -corner ${mode}_ff $flow_dir/${extracted}_ff.spef
        size_electrical_drivers
        shape_clock_output
        report_modes ${stage}_electrical $mode
      }
      repair_timing -setup -setup_margin $size_setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal \
        -skip_last_gasp -max_passes 50 -max_iterations 1000 -verbose
    } elseif {$phase eq "touch"} {
      if {$mode eq "fast"} {
        size_clock_nodes
      }
      # Sizing alone: in run 047 two pin swaps read +0.081 ns here and gave
      # -0.049 ns at sign-off (from -0.034 ns), o2111ai _24549_ 19 ps
      # slower; a swap moves a net to another pin name, and the extraction
      # read here names the old one.
      repair_timing -setup -setup_margin $touch_setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal \
        -skip_pin_swap -skip_last_gasp -max_passes 50 -max_iterations 1000 -verbose
    } else {
      if {$mode eq "fast"} {
        repair_design -verbose
        report_modes ${stage}_electrical $mode
      }
      repair_timing -setup -setup_margin $close_setup_margin -skip_buffer_removal \
        -skip_last_gasp -max_passes 50 -max_iterations 1000 -verbose
    }
    if {$phase eq "touch" && $mode eq "fast"} {
      delay_early_port_clocks
    }
    if {$phase in {size touch} && $mode eq "fast"} {
      set margin [expr {$phase eq "size" ? $size_setup_margin : $touch_setup_margin}]
      size_launch_clocks $margin
      delay_capture_clocks $margin
    }
    set before_hold [cell_names]
    repair_timing -hold -hold_margin $hold_margin -verbose
    guard_hold_cells $before_hold $phase $mode $guard_margin "hold repair"
    if {$phase eq "size" && $mode eq "fast"} {
      size_clock_leaves
    }
  }
  puts "eco: $phase repair in $mode, [legalize_changed $before] cells changed"
  if {$phase eq "touch"} {
    destroy_changed_wires $before
    check_kept_wires $places "$phase repair in $mode"
  }
  hold_ports 0
  global_route -end_incremental
  report_modes $stage $mode
  report_hold_ff $stage $mode
  write_setup_record $flow_dir/reports/${stage}_setup.txt
  if {$phase eq "touch"} {
    write_wires_slacks $flow_dir/reports/${stage}_wires.txt $mode
    write_sram_loads $flow_dir/reports/${stage}_sram.txt $mode
  }
  write_db $flow_dir/$stage.odb
  exit
}


if {[info exists ::env(ECO_WIRES)]} {
  set stage 5_3_wires
  set ::clock_tree_built 1
  read_timing_corners fast
  set_dont_use $dont_use
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding
  # the touch sessions' records: fast mode picks the nets, and each net's
  # slacks are the worst of the modes that time it
  set records {}
  foreach mode $hold_modes {
    dict set records $mode {}
    set file [open $flow_dir/reports/5_3_touch_${mode}_wires.txt]
    foreach line [split [string trim [read $file]] \n] {
      if {$line eq ""} {
        continue
      }
      if {[lindex $line 1] ne "driver"} {
        dict set records $mode [lindex $line 0] {}
        continue
      }
      lassign $line net_name - driver master driver_slew slew span setup hold
      dict set records $mode $net_name [list $driver $master $driver_slew $slew $span $setup $hold]
    }
    close $file
  }
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }
  set places [cell_places]
  routing_settings
  global_route -start_incremental
  set promoted {}
  set rewired {}
  set buffered 0
  set left {}
  set groups 0
  set split {}
  set group_buffers {}
  # SRAM outputs over their capacitance limit, with the worst slacks of
  # the modes, each buffered beside its pin where setup allows
  set sram_records {}
  foreach mode $hold_modes {
    set file [open $flow_dir/reports/5_3_touch_${mode}_sram.txt]
    foreach line [split [string trim [read $file]] \n] {
      if {$line eq ""} {
        continue
      }
      lassign $line pin_name net_name load limit setup hold
      if {[dict exists $sram_records $pin_name]} {
        set setup [expr {min($setup, [lindex [dict get $sram_records $pin_name] 3])}]
        set hold [expr {min($hold, [lindex [dict get $sram_records $pin_name] 4])}]
      }
      dict set sram_records $pin_name [list $net_name $load $limit $setup $hold]
    }
    close $file
  }
  set sram_buffered 0
  dict for {pin_name record} $sram_records {
    lassign $record net_name load limit setup hold
    if {$setup < $wires_setup_guard} {
      lappend left [format "%s (SRAM output, %.1f fF, setup %.3f ns)" $pin_name [expr {$load * 1000}] $setup]
      continue
    }
    set net [find_db_net $net_name]
    set slash [string last / $pin_name]
    set inst [find_db_object Inst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$net eq "NULL" || $inst eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
      error "eco: SRAM output $pin_name or its net $net_name not found, or on a port"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      error "eco: SRAM output $pin_name not on $net_name"
    }
    lassign [pin_place $iterm] x y
    incr sram_buffered
    insert_buffer -net $net_name -buffer_cell $wires_sram_buffer -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name wires_sram_$sram_buffered -net_name wires_sram_${sram_buffered}_net
    # the buffer drives the net and its loads, and the SRAM a new net
    set buffer ""
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set buffer [$net_iterm getInst]
      }
    }
    set pin_net [$iterm getNet]
    if {$buffer eq "" || $buffer eq $inst || $pin_net eq $net || [[$buffer getMaster] getName] ne $wires_sram_buffer} {
      error "eco: SRAM output $pin_name not buffered as asked"
    }
    lappend rewired $net $pin_net
    lappend group_buffers [list $buffer $x $y $pin_net]
    puts [format "eco: %s (%.1f fF, setup %.3f ns) buffered by %s" $pin_name \
      [expr {$load * 1000}] $setup [$buffer getName]]
  }
  dict for {net_name record} [dict get $records fast] {
    set net [find_db_net $net_name]
    set kind [expr {$net eq "NULL" ? 0 : [wires_candidate $net]}]
    if {$kind == 0 || ![llength $record]} {
      lappend left "$net_name (not a candidate)"
      continue
    }
    lassign $record driver master driver_slew slew span setup hold
    # A tie cell's net is constant, so no path runs through it. In run 065
    # net598, a conb_1 that ties front.decompressor.table_low's csb1 from
    # 480 um away (0.710 ns at the pin at ss, under the 0.75 ns limit),
    # took a group buffer at that pin, on the macro's edge, which the
    # legaliser set 406 um from its place.
    if {[string match *__conb_* $master]} {
      lappend left "$net_name (driven by the tie cell $driver)"
      continue
    }
    foreach mode [lrange $hold_modes 1 end] {
      if {[dict exists $records $mode $net_name] && [llength [dict get $records $mode $net_name]]} {
        set setup [expr {min($setup, [lindex [dict get $records $mode $net_name] 5])}]
        set hold [expr {min($hold, [lindex [dict get $records $mode $net_name] 6])}]
      }
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    set slash [string last / $driver]
    set cell_name [string range $driver 0 [expr {$slash - 1}]]
    set tree_cell [regexp {_(leaf|branch|node|trunk)_?[0-9]*$} $cell_name]
    set splittable [expr {$loads >= $wires_cluster_loads && !$tree_cell && $span >= $wires_span}]
    if {$driver_slew >= $wires_limit - $wires_driver_margin} {
      set slow [expr {$driver_slew >= $wires_slow_driver}]
      if {$setup < $wires_setup_guard && !$slow} {
        lappend left [format "%s (driver %s %.3f ns, setup %.3f ns)" $net_name $master $driver_slew $setup]
        continue
      } elseif {$splittable && $setup >= $wires_setup_guard && [regexp {__(clk)?buf_} $master]} {
        # a buffer at the limit: its far loads go to groups of their own
        set inst [find_db_object Inst $cell_name]
        if {$inst eq "NULL"} {
          error "eco: driver $driver of $net_name not found"
        }
        set made [split_loads $net_name $net $inst groups]
        if {[llength $made]} {
          set made [concat $made [split_trunk $net_name $net $inst $setup groups]]
        }
        if {[llength $made]} {
          lappend rewired $net
          foreach item $made {
            lappend rewired [lindex $item 3]
            lappend group_buffers $item
          }
          lappend split [list $net $hold]
          puts [format "eco: %s (%s, %.3f ns at the driver, %.3f ns at a load, setup %.3f ns) split into %d groups" \
            $net_name $master $driver_slew $slew $setup [llength $made]]
        } else {
          lappend left [format "%s (driver %s %.3f ns, no far group)" $net_name $master $driver_slew]
        }
        continue
      } elseif {$kind < 2 || [regexp {__(clk)?(buf|inv)_} $master] || $tree_cell} {
        lappend left [format "%s (driver %s %.3f ns)" $net_name $master $driver_slew]
      } else {
        set inst [find_db_object Inst $cell_name]
        if {$inst eq "NULL"} {
          error "eco: driver $driver of $net_name not found"
        }
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set loads [expr {[llength [$net getITerms]] - 1}]
        set buffer_master [expr {$span >= $wires_span || $loads > 4 ? $wires_big_buffer : $wires_small_buffer}]
        incr buffered
        insert_buffer -net $net_name -buffer_cell $buffer_master -location [list $x $y] \
          -buffer_name wires_buffer_$buffered -net_name wires_net_$buffered
        # the buffer now drives the net and its loads, and the driver a new
        # net (insert_buffer may add a number to the names given)
        set driver_net [[$inst findITerm [string range $driver [expr {$slash + 1}] end]] getNet]
        if {$driver_net eq $net} {
          error "eco: the driver of $net_name still drives it after insert_buffer"
        }
        lappend rewired $net $driver_net
        puts [format "eco: %s (%s, %.3f ns at the driver, %.3f ns at a load, setup %.3f ns) buffered by %s" \
          $net_name $master $driver_slew $slew $setup $buffer_master]
        set made {}
        if {$splittable && $setup >= $wires_setup_guard} {
          # the new buffer's far loads go to groups of their own too
          set new_buffer ""
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
              set new_buffer [$iterm getInst]
            }
          }
          set made [split_loads $net_name $net $new_buffer groups]
          if {[llength $made]} {
            set made [concat $made [split_trunk $net_name $net $new_buffer $setup groups]]
          }
          foreach item $made {
            lappend rewired [lindex $item 3]
            lappend group_buffers $item
          }
        }
        if {[llength $made]} {
          lappend split [list $net $hold]
          puts [format "eco: %s split into %d groups after its buffer" $net_name [llength $made]]
        } elseif {$span >= $wires_span && $hold >= $wires_hold_guard && $setup >= $wires_setup_guard} {
          lappend promoted $net
        }
        continue
      }
    }
    if {$slew - $driver_slew >= $wires_gap && $span >= $wires_span} {
      if {$splittable && $setup >= $wires_setup_guard} {
        set inst [find_db_object Inst $cell_name]
        if {$inst eq "NULL"} {
          error "eco: driver $driver of $net_name not found"
        }
        set made [split_loads $net_name $net $inst groups]
        if {[llength $made]} {
          set made [concat $made [split_trunk $net_name $net $inst $setup groups]]
        }
        if {[llength $made]} {
          lappend rewired $net
          foreach item $made {
            lappend rewired [lindex $item 3]
            lappend group_buffers $item
          }
          lappend split [list $net $hold]
          puts [format "eco: %s (%.3f ns at the driver, %.3f ns at a load, %.0f um) split into %d groups" \
            $net_name $driver_slew $slew $span [llength $made]]
          continue
        }
      }
      if {$hold < $wires_hold_guard} {
        lappend left [format "%s (wire, hold %.3f ns)" $net_name $hold]
      } elseif {$setup < $wires_setup_guard} {
        lappend left [format "%s (wire, setup %.3f ns)" $net_name $setup]
      } else {
        lappend promoted $net
        puts [format "eco: %s (%.3f ns at the driver, %.3f ns at a load, %.0f um) to met3 and met4" \
          $net_name $driver_slew $slew $span]
      }
    } elseif {$driver_slew < $wires_limit - $wires_driver_margin} {
      lappend left [format "%s (%.3f ns at the driver, %.3f ns at a load, %.0f um)" $net_name $driver_slew $slew $span]
    }
  }
  puts "eco: wires session, [legalize_changed $before] cells changed"
  # each group buffer against where it was asked for; a trunk that still
  # spans wires_trunk_span is routed again on met3 and met4
  set worst_displacement 0.0
  foreach item $group_buffers {
    lassign $item buffer x y
    lassign [inst_centre $buffer] bx by
    set displacement [ord::dbu_to_microns [expr {abs($bx - $x) + abs($by - $y)}]]
    if {$displacement > $worst_displacement} {
      set worst_displacement $displacement
    }
    if {$displacement > $wires_displacement_limit} {
      error [format "eco: the buffer %s stands %.1f um from its place" [$buffer getName] $displacement]
    }
  }
  set trunks 0
  foreach item $split {
    lassign $item net hold
    if {[pin_span $net] >= $wires_trunk_span && $hold >= $wires_hold_guard} {
      lappend promoted $net
      incr trunks
    }
  }
  puts [format "eco: wires session, %d nets with a load over %s ns at ss, %d buffered, %d split into %d groups, %d SRAM outputs buffered (buffers at most %.1f um from their places), %d to met3 and met4 (%d trunks)" \
    [dict size [dict get $records fast]] $wires_pick $buffered [llength $split] [expr {[llength $group_buffers] - $sram_buffered}] \
    $sram_buffered $worst_displacement [llength $promoted] $trunks]
  foreach line $left {
    puts "eco: left $line"
  }
  # only the buffered nets lose their wires: a load that a buffer now
  # drives keeps its place and its other nets
  foreach net $rewired {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  # The promoted nets: wires destroyed, typed CLOCK, one load out while
  # the incremental route begins and in again inside it, so that their
  # pins count as moved and they are routed again in the clock range.
  set out {}
  foreach net $promoted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net setSigType CLOCK
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
        break
      }
    }
    if {$load eq ""} {
      error "eco: no load on [$net getName]"
    }
    $load disconnect
    lappend out $load $net
  }
  # The type alone kept 56 of 94 such nets mostly on met1 and met2 in a
  # trial on run 049's touch sessions (their guides), and that trial's
  # block routed clean in 4 passes. With wires_low_adjustment set, this
  # route also counts no capacity on met1 and met2 for them; in a trial
  # with 1.0 every one of the 94 kept most of its guides on met3 and met4,
  # and the touched route still had 73 markers after 6 passes (record of
  # runs 050 and after), so it is left unset.
  if {$wires_low_adjustment ne ""} {
    routing_settings $wires_low_adjustment
  }
  global_route -start_incremental
  foreach {load net} $out {
    $load connect $net
  }
  if {$wires_low_adjustment ne ""} {
    global_route -end_incremental -allow_congestion
    routing_settings
  } else {
    global_route -end_incremental
  }
  foreach net $promoted {
    $net setSigType SIGNAL
  }
  check_kept_wires $places "wires session"
  set file [open $flow_dir/reports/5_3_wires.txt w]
  puts $file "buffered $buffered"
  puts $file "split [llength $split]"
  puts $file "groups [expr {[llength $group_buffers] - $sram_buffered}]"
  puts $file "sram $sram_buffered"
  puts $file [format "displacement %.1f" $worst_displacement]
  foreach item $split {
    puts $file "split [[lindex $item 0] getName]"
  }
  puts $file "promoted [llength $promoted]"
  foreach net $promoted {
    puts $file "promoted [$net getName]"
  }
  foreach line $left {
    puts $file "left $line"
  }
  close $file
  write_db $flow_dir/$stage.odb
  exit
}

# the global router tells the clock nets from the constraints, and keeps
# them on met3 and met4
set ::clock_tree_built 1
read_timing_corners
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding
remove_fillers
if {[info exists ::env(ECO_FINAL)]} {
  set session_log $flow_dir/logs/5_3_eco_final.log
} elseif {[info exists ::env(ECO_ANTENNA)]} {
  set session_log $flow_dir/logs/5_3_eco_diodes.log
} elseif {[info exists ::env(ECO_TOUCHED)]} {
  set session_log $flow_dir/logs/5_3_eco_touched.log
} elseif {[info exists ::env(ECO_TOUCHED_DIODES)]} {
  set session_log $flow_dir/logs/5_3_eco_touched_diodes.log
} elseif {[info exists ::env(ECO_MARKERS)]} {
  set session_log $flow_dir/logs/5_3_eco_markers.log
} elseif {[info exists ::env(ECO_LAST)]} {
  set session_log $flow_dir/logs/5_3_eco_last.log
} else {
  set session_log $flow_dir/logs/5_3_eco.log
}
if {[info exists ::env(ECO_LOG)]} {
  set session_log $::env(ECO_LOG)
}

# The router can stop on a pin without an access point (DRT-1231) on a net
# that was not touched; that net's wires go too and it runs again.
# With handover set (the diode rounds), it runs again in a fresh session:
# the block is written to 5_3_retry.odb with the route's name in
# reports/5_3_retry.txt, and the session exits with status 75, on which
# mk/flow.mk starts the session again with ECO_RETRY set. In run 064's
# diode session the router, run again in the same process after two such
# stops, began at 11,299 markers and stayed at about 4,900 shorts from its
# fourth pass (record of run 064), as the incremental route of run 032's
# trial had stayed at 105 after one such stop.
# Returns the router's markers, counted in its report.
proc hand_over {text} {
  global flow_dir
  write_db $flow_dir/5_3_retry.odb
  set file [open $flow_dir/reports/5_3_retry.txt w]
  puts $file $text
  close $file
  puts "eco: handed over to a fresh session at $text"
  exit 75
}

proc route_until_done {name {handover 0}} {
  global block droute_iterations session_log
  set log $session_log
  set report $::env(FLOW_DIR)/reports/5_3_eco_${name}_drc.rpt
  for {set attempt 1} {1} {incr attempt} {
    file delete $report
    if {![catch {detailed_route -droute_end_iter $droute_iterations -output_drc $report -verbose 1} message]} {
      set markers 0
      if {[file exists $report]} {
        set file [open $report]
        set markers [regexp -all -line {^violation type:} [read $file]]
        close $file
      }
      puts "eco: route $name ended with $markers markers"
      return $markers
    }
    set text $message
    if {[file exists $log]} {
      set file [open $log]
      append text "\n" [read $file]
      close $file
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {$attempt == 8 || ![llength $pins]} {
      error "eco: detailed route ($name) failed: $message"
    }
    set pin_name [lindex $pins end]
    set split [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: no net on $pin_name"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco: routing again without the wires of [[$iterm getNet] getName] ($pin_name)"
    if {$handover} {
      hand_over "route $name"
    }
  }
}

# antennas
# Each round repairs the router's wires once, with every placed cell locked
# so that only the diodes move, legalises the diodes against the tie cells'
# padding, and routes every signal wire again. In run 016 the repair ran
# five iterations with the cells free, and the legaliser moved enough of
# them that the next route started at 89,267 markers; an incremental route
# of the repaired nets on run 016's block stuck at 7,138 markers. A full
# reroute converged, and it left 370 of 781 nets over the ratio on nets that
# the new routes had lengthened, so a second round follows, and the nets
# within 30% of the ratio get diodes too. Run 021's two rounds took 897 nets
# to 386 and then 229, so a third round follows.
routing_settings

# The SRAMs' met3 obstructions leave strips open inside the macro, along
# its pin edges, which the global router counts as capacity. Through the
# congested corner south-east of front.prefetch.store_high it then led
# wires into a strip, where the detailed router could not leave it without
# a via into the macro's met2: run 029's reroutes stuck at 39 markers there,
# and run 030's second at 49. A met3 obstruction over each SRAM, clear of
# its pins at the edges, closes the strips to the router.
# The obstructions stay in the database, so a later session finds them.
set tech_met3 [[ord::get_db_tech] findLayer met3]
set met3_boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $tech_met3} {
    lappend met3_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set inset_x [ord::microns_to_dbu 1.66]
    set inset_y [ord::microns_to_dbu 1.2]
    set covered [list [expr {[$box xMin] + $inset_x}] [expr {[$box yMin] + $inset_y}] \
      [expr {[$box xMax] - $inset_x}] [expr {[$box yMax] - $inset_y}]]
    if {$covered ni $met3_boxes} {
      odb::dbObstruction_create $block $tech_met3 {*}$covered
    }
  }
}

proc lock_placed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

# Every signal wire is destroyed and routed again. The antenna rounds route
# from a fresh global route with the route stage's settings, as up to run
# 031, whose first two reroutes converged to no marker. The last reroute,
# after the repairs that follow them, routes from the guides in the
# database: the last global route's, with new guides for the nets that a
# repair changed (the incremental global route around each repair).
# Each reroute from a fresh global route moved the worst paths by about 0.5
# ns either way (record of runs 029 to 031), and in run 031 one of them led
# clk_cmp_leaf_225_net round front.prefetch.store_low by about 300 um, so
# that its clock pins came out at 178.6 ps at tt against 143.7 ps in run
# 027. On run 031's final block, after a repair that changed 77 cells, a
# reroute from the kept guides ended with no marker and moved the worst
# path by 8 ps (record of run 032). Routing only the changed nets and
# keeping every other wire left 105 markers there, shorts between new and
# kept wires that the router did not resolve, so every wire goes. From the
# kept guides after 4,543 new diodes, run 032's first attempt still had 88
# markers after 13 passes, where run 031's fresh global route had 16 after
# 8, so the antenna rounds keep the fresh global route. A reroute from the
# kept guides that ends with markers runs once more from a fresh global
# route (below).
proc destroy_signal_wires {} {
  global block
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed nets destroyed"
}

# Markers that survive every pass have so far stood where the router could
# not reach an SRAM's pins through the wires that the global route had sent
# there (run 031's net6141, run 032's net8425 and run 035's net6925 at the
# south edge of front.prefetch.store_high). A reroute from the kept guides
# that ends with markers routes again from a fresh global route with the
# route stage's settings, as the antenna rounds do. From a7c5173 that
# global route had 70% less capacity on met1 to met4 within 30 um of each
# marker (set_global_routing_region_adjustment). In run 035, its first use,
# that command took every layer adjustment away: the global route counted
# 3,552,581 resources against 1,915,524 with the stage's settings, ended
# with 1,198 overflow against 281, and the detailed route still had 1,121
# markers after 10 passes (record of runs 033 to 035). On the same block
# the command gave the same resources when the layer adjustments were set
# again after it, so it is not used.
#
# Tried after run 035 and not kept (record of runs 036 to 039): routing
# again only the nets round the markers among the kept wires (run 036: the
# wires of 77 nets round its one marker destroyed, 1,442 markers at the
# first pass and 137 after 10); up to 40 passes for the routes from the kept
# guides, which changes the router's order of passes (with 40 allowed,
# passes 12 to 18 were all of the optimization kind, where with 24 the
# guides and stubborn tiles kinds begin at pass 12), so that a route that
# converged with 24 does not run the same; and one antenna round after the
# last route, routed from the kept guides (run 038: 713 diodes on 222 nets,
# 145 markers from pass 12 to 15 and 314 at pass 17, stopped).
proc reroute_fresh {name} {
  global grt_iterations
  destroy_signal_wires
  routing_settings
  global_route -congestion_iterations $grt_iterations -allow_congestion -verbose
  return [route_until_done $name]
}

# The steps after the final or the last route, ending with the block
# written: 5_3_final or 5_3_last. The last one gets its fillers here.
proc finish_route {name} {
  check_antennas -report_file $::env(FLOW_DIR)/reports/5_3_${name}_antenna.txt
  if {$name eq "last"} {
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  }
  global_connect
  check_placement -verbose
  write_db $::env(FLOW_DIR)/5_3_${name}.odb
}

# A route from the kept guides, written at once; where it ended with
# markers, the route from a fresh global route, which replaces it only
# where it ends with fewer. In run 059 the kept guides' last route ended
# with one marker and the fallback with 20, which the block kept and
# signed off with a short of VDD and VSS (design review X48). The markers
# of the block written go to reports/5_3_<name>_markers.txt.
proc reroute_kept {name} {
  destroy_signal_wires
  set kept [route_until_done $name]
  finish_route $name
  set markers $kept
  if {$kept > 0} {
    puts "eco: route $name again from a fresh global route, after $kept markers"
    remove_fillers
    set fresh [reroute_fresh ${name}_fresh]
    if {$fresh < $kept} {
      finish_route $name
      set markers $fresh
      puts "eco: the route from a fresh global route ($fresh markers) replaces the one from the kept guides ($kept)"
    } else {
      puts "eco: the route from the kept guides ($kept markers) stays, the one from a fresh global route ended with $fresh"
    }
  }
  set file [open $::env(FLOW_DIR)/reports/5_3_${name}_markers.txt w]
  puts $file $markers
  close $file
  return $markers
}

# Each round: the incremental global route around the repair gives the
# nets with new diodes their guides. Two rounds run before the second
# repair, in place of run 031's three.
proc antenna_rounds {rounds name} {
  global block
  for {set round 1} {$round <= $rounds} {incr round} {
    set violations [check_antennas -report_file $::env(FLOW_DIR)/reports/5_3_${name}_antenna_$round.txt]
    if {![string is integer -strict $violations]} {
      error "eco: check_antennas gave no count"
    }
    if {$violations == 0} {
      break
    }
    global_route -start_incremental
    set locked [lock_placed]
    set cells [llength [$block getInsts]]
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
    unlock $locked
    puts "eco: $name round $round, [expr {[llength [$block getInsts]] - $cells}] diodes for $violations nets"
    # the repair leaves its diodes FIRM, and some of them in a tie cell's
    # padding (run 016 trial)
    set locked {}
    foreach inst [$block getInsts] {
      if {[string match *__diode_* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
      } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    unlock $locked
    global_connect
    global_route -end_incremental
    reroute_fresh ${name}_$round
  }
}

# Diodes on the last route. Every earlier antenna repair was followed by a
# route of every signal wire, and each such route broke the ratio on other
# nets: the two rounds took run 034's block from 859 nets to 382 and 235,
# and the routes after them left 222 to 238 (runs 037 to 043), 178 of run
# 042's 231 without a diode, 229 of them nets of the route stage. Here the
# wires of the last route stay: each round puts diodes on the nets over a
# ratio (with antenna_ratio_margin), every other cell locked, legalises the
# diodes alone, and lets the detailed router connect them among the kept
# wires, so that no other net changes its course. On run 042's last route
# (trial, eight threads, record of runs 044 and 045) the first round put
# 484 diodes on the 231 nets and its route ended with no marker after 11
# passes (5,497 markers at the first, 71 at the seventh, 3 at the eighth);
# the second put 7 on the 3 nets left, routed clean in 5 passes, and no
# net broke a ratio after it, in 58 minutes in all. If a round's route
# ends with markers, the rounds stop, and the fill session takes the last
# route without the diodes (5_3_last) unless the diodes' route ended with
# fewer markers than it (mk/flow.mk), so that a diode never costs a clean
# route.
# Clock nets get no diode. In that trial 10 of the 231 nets were clock
# nets, and the route that connected their diodes routed
# clk_cmp_node_1000_net again with 41 fF less wire at ss: the 32 branches
# below it clocked 58 ps sooner, and fast-mode setup from fab_alive_at_cmp
# to front.decompressor.run_carry[0], captured there, went from +0.017 to
# -0.020 ns (the flow's timing of the trial's block on sign-off's
# extraction; run 042's block read +0.017 ns so, as at sign-off). Run 045
# then showed that leaving their diodes out does not keep their wires:
# without a diode on it, clk_cmp_node_1000_net was routed again the same
# way (-0.034 ns), and the clock nets that the route ripped up came out
# within the ratio, so that no net broke one after the third round. The
# touch sessions below answer the clock's move.
# Eight rounds at most: with three, run 063's diode session still left 2
# nets over a ratio (253, 12 and 4 nets before its rounds), both into SRAM
# address pins on met3, and a copy of its last route with the diode rounds
# of 89b3df4 (run 063b) left 2 after its touched diodes session. With five,
# run 065's touched diodes session left net8576, into
# front.decompressor.table_low's addr0[7] on met3: its last three rounds
# gave it 11 diodes each, and each raised its required side-area ratio by
# about 1,910 (6,425, 8,338 and 10,251 against 14,650), so two more rounds
# would have met it. A round that adds no diode ends them.
set antenna_diode_rounds 8
set antenna_ratio_margin 10

# The antenna repair names each new diode ANTENNA_<n> from a count of the
# diodes in the block, so a gap in their numbers (the diodes on clock nets
# taken out again below) makes it name a diode that exists; it then
# stopped with signal 11 (run 050's touched session, 6,394 diodes numbered
# up to 6,411). The diodes are numbered again without gaps in a session's
# first round only, before and after its repair, since no route has run in
# the process yet. A diode renamed after a route stopped the next round's route
# with DRT-0297 (run 056: 197 diodes renamed ahead of round 2, and 15 ahead
# of round 3). Later rounds are not numbered again: within one process the
# repair named its diodes past every existing one, which leaves a gap but
# no clash.
proc compact_diode_names {} {
  set diodes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] all number]} {
      lappend diodes [list $number $inst]
    }
  }
  set renamed 0
  set next 1
  foreach pair [lsort -integer -index 0 $diodes] {
    lassign $pair number inst
    if {$number != $next} {
      $inst rename ANTENNA_$next
      incr renamed
    }
    incr next
  }
  puts "eco: [llength $diodes] diodes, $renamed numbered again"
}

# A session that takes over a diode round's route (ECO_RETRY) runs only
# that route, and hands the next round to a fresh session, since the
# diodes are numbered again only in a session in which no route has run.
proc diode_rounds {rounds margin {name diodes}} {
  global block flow_dir
  set markers 0
  set first 1
  if {[info exists ::env(ECO_RETRY)]} {
    set file [open $flow_dir/reports/5_3_retry.txt]
    set resume [string trim [read $file]]
    close $file
    if {[regexp "^route ${name}_(\\d+)\$" $resume all round]} {
      puts "eco: $name round $round routed in a fresh session"
      set markers [route_until_done ${name}_$round 1]
      if {$markers > 0 || $round == $rounds} {
        return $markers
      }
      hand_over "round [expr {$round + 1}] of $name"
    } elseif {![regexp "^round (\\d+) of ${name}\$" $resume all first]} {
      error "eco: no $name round to go on from in '$resume'"
    }
    puts "eco: $name round $first in a fresh session"
  }
  for {set round $first} {$round <= $rounds} {incr round} {
    set violations [check_antennas -report_file $::env(FLOW_DIR)/reports/5_3_${name}_$round.txt]
    if {![string is integer -strict $violations]} {
      error "eco: check_antennas gave no count"
    }
    if {$violations == 0} {
      break
    }
    if {$round == $first} {
      compact_diode_names
    }
    set places [cell_places]
    set locked [lock_placed]
    set cells [llength [$block getInsts]]
    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] 1
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin $margin -diode_only
    unlock $locked
    set clock_diodes 0
    foreach inst [$block getInsts] {
      if {[dict exists $before [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          odb::dbInst_destroy $inst
          incr clock_diodes
          break
        }
      }
    }
    if {$round == $first} {
      compact_diode_names
    }
    set diodes [expr {[llength [$block getInsts]] - $cells}]
    puts "eco: diode round $round, $diodes diodes for $violations nets ($clock_diodes on clock nets taken out again)"

    # the repair leaves a net that it gave a diode in pieces, so a clock net
    # whose diode was taken out again is routed too (run 061b: a round with
    # only such a diode ended the rounds, and LVS found
    # clk_cmp_node_1110_net in 31 pieces)
    if {$diodes == 0 && $clock_diodes == 0} {
      break
    }
    # Only this round's diodes move. Every cell and diode from before keeps
    # its wires here, and one that the legaliser moved would keep a wire
    # that no longer reaches its pin (record of run 063).
    set locked {}
    foreach inst [$block getInsts] {
      if {![dict exists $before [$inst getName]]} {
        if {[string match *__diode_* [[$inst getMaster] getName]]} {
          $inst setPlacementStatus PLACED
        }
      } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    unlock $locked
    check_kept_wires $places "$name round $round"
    global_connect
    set markers [route_until_done ${name}_$round 1]
    if {$markers > 0} {
      break
    }
  }
  return $markers
}

if {[info exists ::env(ECO_FINAL)]} {
  # The close sessions' changes, routed with every other net from the kept
  # guides. No antenna round follows: on run 031's block, after 523 new
  # diodes on 164 nets, the reroute from the kept guides still had 78
  # markers after 14 passes (record of run 032), and a fallback to a fresh
  # global route would move the worst paths again.
  reroute_kept final
} elseif {[info exists ::env(ECO_LAST)]} {
  # The size sessions' changes, routed the same way. The diode session
  # takes the fillers out again, and the fill session puts them back.
  reroute_kept last
} elseif {[info exists ::env(ECO_ANTENNA)]} {
  routing_settings
  set markers [diode_rounds $antenna_diode_rounds $antenna_ratio_margin]
  set violations [check_antennas -report_file $::env(FLOW_DIR)/reports/5_3_diodes_antenna.txt]
  puts "eco: diode session ends with $violations nets over a ratio and $markers markers"
  global_connect
  write_db $::env(FLOW_DIR)/5_3_diodes.odb
  set file [open $::env(FLOW_DIR)/reports/5_3_diodes_markers.txt w]
  puts $file $markers
  close $file
} elseif {[info exists ::env(ECO_TOUCHED)]} {
  routing_settings
  set markers [route_until_done touched]
  set violations [check_antennas -report_file $::env(FLOW_DIR)/reports/5_3_touched_antenna.txt]
  puts "eco: touched route ends with $violations nets over a ratio and $markers markers"
  global_connect
  write_db $::env(FLOW_DIR)/5_3_touched.odb
  set file [open $::env(FLOW_DIR)/reports/5_3_touched_markers.txt w]
  puts $file $markers
  close $file
} elseif {[info exists ::env(ECO_MARKERS)]} {
  # Run 061's touched route ended with one short at the south-east corner
  # of front.prefetch.store_high (design review X48), and the fill session
  # then took the diodes' block, without the touch sessions' changes. The
  # nets at the touched route's markers lose their wires and are routed
  # again among the others; the touched block is replaced only where that
  # route ends clean.
  set file [open $::env(FLOW_DIR)/reports/5_3_eco_touched_drc.rpt]
  set report [read $file]
  close $file
  set names [lsort -unique [regexp -all -inline {net:\S+} $report]]
  if {![llength $names]} {
    error "eco: no net named in the touched route's markers"
  }
  foreach name $names {
    set net [find_db_net [string range $name 4 end]]
    if {$net eq "NULL"} {
      error "eco: no net [string range $name 4 end]"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: wires of [llength $names] nets at the touched route's markers destroyed"
  routing_settings
  set markers [route_until_done touched_markers]
  puts "eco: the markers' nets routed again, $markers markers"
  if {$markers == 0} {
    check_antennas -report_file $::env(FLOW_DIR)/reports/5_3_touched_antenna.txt
    global_connect
    write_db $::env(FLOW_DIR)/5_3_touched.odb
    set file [open $::env(FLOW_DIR)/reports/5_3_touched_markers.txt w]
    puts $file 0
    close $file
  }
} elseif {[info exists ::env(ECO_TOUCHED_DIODES)]} {
  # The wires session's new routes can break a ratio (run 050's touched
  # route left 9 nets over one), so the diode rounds follow in a session
  # of their own, and their block replaces the touched one where their
  # route ends clean. In the touched session's own process, after its
  # route, the diodes' route stopped on DRT-0206 (three nets' pins not
  # reached; run 051), where a fresh session on such a block routed clean
  # (trial on trial G's block: 70 diodes on 9 nets, no net over a ratio).
  routing_settings
  set violations [check_antennas -report_file $::env(FLOW_DIR)/reports/5_3_touched_diodes_0.txt]
  if {![string is integer -strict $violations]} {
    error "eco: check_antennas gave no count"
  }
  set markers 0
  if {$violations > 0 || [info exists ::env(ECO_RETRY)]} {
    set markers [diode_rounds $antenna_diode_rounds $antenna_ratio_margin touched_diodes]
    set violations [check_antennas -report_file $::env(FLOW_DIR)/reports/5_3_touched_diodes_antenna.txt]
    if {$markers == 0} {
      global_connect
      write_db $::env(FLOW_DIR)/5_3_touched.odb
    }
  }
  puts "eco: touched diodes end with $violations nets over a ratio and $markers markers"
} elseif {[info exists ::env(ECO_FILL)]} {
  check_antennas -report_file $::env(FLOW_DIR)/reports/5_3_eco_antenna.txt
  filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  global_connect
  check_placement -verbose
  write_db $::env(FLOW_DIR)/5_3_eco.odb
} else {
  antenna_rounds 2 antenna
  check_antennas -report_file $::env(FLOW_DIR)/reports/5_3_antenna.txt
  global_connect
  check_placement -verbose
  write_db $::env(FLOW_DIR)/5_3_antenna.odb
}
