proc read_kit {} {
  global tech_lef cell_lefs sram_masters
  read_lef $tech_lef
  read_lef $::env(KIT_DIR)/sky130_fd_sc_hd.lef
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
