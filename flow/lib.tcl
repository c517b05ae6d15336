proc read_kit {} {
  global tech_lef cell_lefs sram_masters
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $sram_masters {
    read_lef $::env(KIT_DIR)/$master.lef
  }
}

# The top edge of each SRAM sits just above a global-routing cell boundary,
# because edges 2.5 um and more above one left the cells under the macro edge
# overflowing.
proc place_sram {inst x y orient} {
  global gcell_pitch macro_top_window
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set top [expr {$y + $height}]
  lassign $macro_top_window low high
  if {fmod($top, $gcell_pitch) < $low - 1e-6 || fmod($top, $gcell_pitch) > $high + 1e-6} {
    set top [expr {floor(($top - $low) / $gcell_pitch) * $gcell_pitch + $low}]
  }
  set y [format %.3f [expr {$top - $height}]]
  set x [format %.3f $x]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  return [list $x $y]
}

proc read_timing {{modes {fast slow shift}}} {
  global slow_lib sram_masters ocv_derate sram_derate
  set libs [list $slow_lib]
  foreach master $sram_masters {
    lappend libs $::env(KIT_DIR)/$master.lib
  }
  foreach lib $libs {
    read_liberty $lib
  }
  # A name that matches nothing is only a warning in the timer, so the
  # messages are caught and such a constraint stops the flow.
  foreach mode $modes {
    sta::redirect_string_begin
    set failed [catch {read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
      error "$mode.sdc: $message"
    }
    foreach line [split $text \n] {
      if {[regexp {not found|no valid objects} $line]} {
        error "$mode.sdc names an object that does not exist: $line"
      }
    }
  }
  foreach mode $modes {
    define_scene $mode -mode $mode -liberty $libs
  }

  set_timing_derate -early [expr {1.0 - $ocv_derate}]
  set_timing_derate -late [expr {1.0 + $ocv_derate}]

  # the SRAMs have a typical view only
  foreach master $sram_masters {
    set_timing_derate -cell_delay -early [expr {1.0 - $sram_derate}] [get_lib_cells */$master]
    set_timing_derate -cell_delay -late [expr {1.0 + $sram_derate}] [get_lib_cells */$master]
  }

  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
}

# worst slack per path group, total negative slack and the worst distinct
# endpoints, one file a mode
proc report_modes {stage {modes {fast slow shift}}} {
  global ocv_derate
  foreach mode $modes {
    set report $::env(FLOW_DIR)/reports/${stage}_timing_$mode.txt
    set file [open $report w]
    puts $file "mode $mode, ss corner, [expr {round($ocv_derate * 100)}]% derate, uncertainty from the sdc, ideal clocks\n"
    close $file

    sta::redirect_file_append_begin $report
    puts "setup"
    report_checks -scenes $mode -path_delay max -format slack_only
    puts "hold"
    report_checks -scenes $mode -path_delay min -format slack_only
    sta::redirect_file_end
    set scene [get_scenes $mode]
    set file [open $report a]
    puts $file [format "tns setup %.2f ns, hold %.2f ns" \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    close $file

    set rows {}
    foreach path [find_timing_paths -scenes $mode -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
      lappend rows [list [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    set file [open $report a]
    puts $file "\nworst endpoints (setup)\n[format {%9s  %-60s %s} slack startpoint endpoint]"
    foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
      puts $file [format {%9.3f  %-60s %s} {*}$row]
    }
    close $file

    sta::redirect_file_append_begin $report
    report_checks -scenes $mode -path_delay max -group_path_count 1 -fields {slew cap fanout}
    sta::redirect_file_end
  }
}

# input ports that reach a clock net through combinational cells and clock
# gates; registers and latches end the search
proc clock_ports {net} {
  global clock_port_cache
  set key [$net getId]
  if {[info exists clock_port_cache($key)]} {
    return $clock_port_cache($key)
  }
  set clock_port_cache($key) {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} {
      set inputs [list [$inst findITerm CLK]]
    } elseif {[string match *__*df* $master] || [string match *__dl* $master]} {
      set inputs {}
    } else {
      set inputs [$inst getITerms]
    }
    foreach input $inputs {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend ports {*}[clock_ports [$input getNet]]
      }
    }
  }
  set clock_port_cache($key) [lsort -unique $ports]
  return $clock_port_cache($key)
}

# splits registers into balanced groups of nearby cells by cutting the
# longer side of their bounding box
proc split_by_location {insts parts} {
  if {$parts == 1} {
    return [list $insts]
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [$inst getLocation] $axis] $inst]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set low_parts [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $low_parts / $parts}]
  return [concat \
    [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $low_parts] \
    [split_by_location [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}

# buffer tree by location: the loads are grouped by split_by_location and each
# group gets a buffer at its centre, level by level, until the driver sees at
# most the given fanout
proc buffer_tree {net fanout master} {
  set block [ord::get_db_block]
  set level 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    set loads [lsort -unique $loads]
    if {[llength $loads] <= $fanout} {
      return
    }
    set index 0
    foreach group [split_by_location $loads [expr {([llength $loads] + $fanout - 1) / $fanout}]] {
      set name "[$net getName]_tree_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      set x 0
      set y 0
      foreach inst $group {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] eq $net && [$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $branch
          }
        }
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr index
    }
    incr level
  }
}

# setup at ss and hold at ff: one scene a mode and corner. The scenes are all
# defined before any parasitics are set, because the estimator sizes its
# tables by the scenes that exist then.
proc read_timing_corners {{modes {fast slow shift}}} {
  global slow_lib fast_lib sram_masters ocv_derate sram_derate
  set sram_libs [lmap master $sram_masters {string cat $::env(KIT_DIR)/ $master .lib}]
  foreach lib [concat $slow_lib $fast_lib $sram_libs] {
    read_liberty $lib
  }
  foreach mode $modes {
    sta::redirect_string_begin
    set failed [catch {read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed || [regexp {not found|no valid objects} $text]} {
      error "$mode.sdc: $message $text"
    }
  }
  foreach mode $modes {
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
}

# hold at ff, one file for every mode
proc report_hold_ff {stage {modes {fast slow shift}}} {
  set report $::env(FLOW_DIR)/reports/${stage}_timing_ff.txt
  sta::redirect_file_begin $report
  foreach mode $modes {
    puts "\nmode $mode, ff corner, hold"
    report_checks -scenes ${mode}_ff -path_delay min -format slack_only
    report_checks -scenes ${mode}_ff -path_delay min -group_path_count 3
  }
  sta::redirect_file_end
}

# Boxes of the macros in microns, each grown by a margin.
proc macro_boxes_um {margin} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[ord::dbu_to_microns [$box xMin]] - $margin}] \
        [expr {[ord::dbu_to_microns [$box yMin]] - $margin}] \
        [expr {[ord::dbu_to_microns [$box xMax]] + $margin}] \
        [expr {[ord::dbu_to_microns [$box yMax]] + $margin}]]
    }
  }
  return $boxes
}

# extra length to take a horizontal (y0 = y1) or vertical segment round the
# boxes that it crosses (the macros of macro_boxes unless given): twice the
# way to the nearer edge of each
proc segment_detour {x0 y0 x1 y1 {boxes {}}} {
  if {![llength $boxes]} {
    set boxes $::macro_boxes
  }
  set detour 0.0
  foreach box $boxes {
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
proc clear_distance {x0 y0 x1 y1 {boxes {}}} {
  set across [expr {[segment_detour $x0 $y0 $x1 $y0 $boxes] + [segment_detour $x1 $y0 $x1 $y1 $boxes]}]
  if {$across > 0} {
    set up [expr {[segment_detour $x0 $y0 $x0 $y1 $boxes] + [segment_detour $x0 $y1 $x1 $y1 $boxes]}]
    set across [expr {min($across, $up)}]
  }
  return [expr {abs($x1 - $x0) + abs($y1 - $y0) + $across}]
}

proc box_centre {box} {
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# the nearest point on the edge of the first box that holds a point
proc outside_point {x y boxes} {
  foreach box $boxes {
    lassign $box a b c d
    if {$x > $a && $x < $c && $y > $b && $y < $d} {
      set side [lindex [lsort -real -index 0 [list [list [expr {$x - $a}] $a $y] [list [expr {$c - $x}] $c $y] \
        [list [expr {$y - $b}] $x $b] [list [expr {$d - $y}] $x $d]]] 0]
      return [lrange $side 1 2]
    }
  }
  return [list $x $y]
}

# Cells that a repair put on a macro or in the keep-out, before they are
# legalised. repair_design and repair_timing place a repeater on the route's
# Steiner points, which may lie over an SRAM, and the legaliser then takes it
# to the nearest free site with room, anywhere within its displacement
# limit. On run 027's global route, 340 of the 3,896 long-wire repeaters lay
# more than 30 um outside the box of the pins that they join, up to 920 um;
# on the worst fast-mode path two of them took a 510 um connection round
# front.prefetch.store_high over about 1,150 um (1.8 ns at ss). Each such
# cell moves first to the point just outside the blocked box, on one of its
# four sides, whose wires to the cell's driver and loads round the macros
# are shortest in sum; the legaliser then moves it only a little.
proc clear_macro_cells {} {
  global macro_halo
  set block [ord::get_db_block]
  # legal rows end a halo from each macro
  set inside [macro_boxes_um [expr {$macro_halo - 0.1}]]
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend inside [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  set route_boxes [macro_boxes_um $macro_halo]
  set core [$block getCoreArea]
  set core_x0 [ord::dbu_to_microns [$core xMin]]
  set core_y0 [ord::dbu_to_microns [$core yMin]]
  set core_x1 [ord::dbu_to_microns [$core xMax]]
  set core_y1 [ord::dbu_to_microns [$core yMax]]
  set moved 0
  set total 0.0
  set moves {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set holder {}
    foreach box $inside {
      lassign $box a b c d
      if {$x + $width > $a && $x < $c && $y + $height > $b && $y < $d} {
        set holder $box
        break
      }
    }
    if {![llength $holder]} {
      continue
    }
    # the driver of each input and the loads of each output
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set output [$iterm isOutputSignal]
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || ($output ? ![$other isInputSignal] : ![$other isOutputSignal])} {
          continue
        }
        lappend points [box_centre [$other getBBox]]
      }
      foreach bterm [$net getBTerms] {
        lappend points [box_centre [$bterm getBBox]]
      }
    }
    # A pin on a macro's edge, and a neighbour that is still to move, count
    # at the nearest edge of its box. Measured from inside the box, every
    # side but the one that the box's centre line reaches first reads a long
    # detour, and a trial put a chain of repeaters under back.log.log0 into
    # the channel at its east end, 557 um from the output that they served.
    set points [lmap point $points {outside_point {*}$point $route_boxes}]
    if {![llength $points]} {
      continue
    }
    lassign $holder a b c d
    set best {}
    set best_cost {}
    foreach candidate [list [list [expr {$a - $width - 1.0}] $y] [list [expr {$c + 1.0}] $y] \
        [list $x [expr {$b - $height - 1.0}]] [list $x [expr {$d + 1.0}]]] {
      lassign $candidate cx cy
      set cx [expr {min(max($cx, $core_x0), $core_x1 - $width)}]
      set cy [expr {min(max($cy, $core_y0), $core_y1 - $height)}]
      set free 1
      foreach box $inside {
        lassign $box a2 b2 c2 d2
        if {$cx + $width > $a2 && $cx < $c2 && $cy + $height > $b2 && $cy < $d2} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set cost 0.0
      foreach point $points {
        set cost [expr {$cost + [clear_distance $cx $cy {*}$point $route_boxes]}]
      }
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best [list $cx $cy]
      }
    }
    if {![llength $best]} {
      continue
    }
    lassign $best cx cy
    lappend moves [list $inst $cx $cy]
    set total [expr {$total + abs($cx - $x) + abs($cy - $y)}]
    incr moved
  }
  # every site is chosen against the others' first places
  foreach move $moves {
    lassign $move inst cx cy
    $inst setLocation [ord::microns_to_dbu $cx] [ord::microns_to_dbu $cy]
  }
  puts [format "placement: %d cells moved off the macros and the keep-out before legalisation (%.0f um in all)" $moved $total]
  return $moved
}
