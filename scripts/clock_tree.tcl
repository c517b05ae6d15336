source flow/config.tcl

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set corner $::env(CLOCK_CORNER)
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$flow_dir/6_final.odb"}]
set parasitics [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$flow_dir/6_final.spef"}]
set report_path [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$flow_dir/reports/clock_tree_$corner.txt"}]
set modes {fast slow shift}
set insertion_limit 3.5
set skew_limit 0.6
set slew_limit 0.75
set typical_pin_slew 0.150
set failures 0

file mkdir [file dirname $report_path]
set report [open $report_path w]

proc line {text} {
  global report
  puts $report $text
  flush $report
}

proc judge {ok text} {
  global failures
  if {$ok} {
    line "pass  $text"
  } else {
    line "FAIL  $text"
    incr failures
  }
}

proc finish {} {
  global failures corner report
  if {$failures} {
    line "\nverdict: clock tree at $corner failed ($failures)"
    close $report
    exit 1
  }
  line "\nverdict: clock tree at $corner passed"
  close $report
  exit 0
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# inputs
set corner_libs [dict create ss $slow_lib tt $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib ff $fast_lib]
if {![dict exists $corner_libs $corner]} {
  judge 0 "corner $corner is not one of [dict keys $corner_libs]"
  finish
}
set cell_lib [dict get $corner_libs $corner]
set sram_libs [lmap master $sram_masters {string cat $::env(KIT_DIR)/ $master .lib}]
set missing {}
foreach file [concat $database $parasitics $cell_lib $sram_libs] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
line "clock tree at $corner ([file tail $cell_lib], srams by their typical view), modes $modes"
line "database $database, parasitics $parasitics\n"
line "Insertion is the latest rising arrival at a sink less the time of the edge at the clock's input port that launched it"
line "(the falling edge for the switch flops, whose branch inverts), with the driving cell of the sdc at the port and the"
line "sdc's 5% late derate on every cell and net. Skew is the spread (max - min) of these arrivals over the sinks of one"
line "tree, so it bounds the skew between any two of them. Sinks are register clock pins, sram clock pins and the"
line "clk_cmp_out port. Clock gates are tree cells, not sinks."
line "clk_cmp (compare tree) and clk_fab (fabric tree) are held to $insertion_limit ns of insertion and $skew_limit ns of skew in fast and"
line "slow. In shift, scan_clk drives both trees through their test muxes, and each tree is held to the same limits from"
line "the scan_clk port, because the compare tree must meet them at both rates and under scan_clk. The shift chains stay"
line "within one tree, so the spread across trees is not limited, and the switch flops, on clk_pll, clk_osc or their own"
line "test muxes, are reported without a limit."
line "Every pin of every clock network is held to the $slew_limit ns max transition of the sdc. At tt the worst slew at"
line "register clock pins is listed against [expr {round($typical_pin_slew * 1000)}] ps for information, since the sign-off command judges that figure.\n"
judge [expr {![llength $missing]}] "inputs present[expr {[llength $missing] ? ", missing [join $missing]" : ""}]"
if {[llength $missing]} {
  finish
}

# timing at one corner, one scene a mode
read_db $database
foreach lib [concat $cell_lib $sram_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
foreach mode $modes {
  sta::redirect_string_begin
  set failed [catch {read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc} message]
  set text [sta::redirect_string_end]
  set ok [expr {!$failed && ![regexp {not found|no valid objects} $text]}]
  judge $ok "$mode.sdc read[expr {$ok ? "" : ": [string trim "$message $text"]"}]"
  if {!$ok} {
    finish
  }
}
foreach mode $modes {
  define_scene $mode -mode $mode -liberty [concat $cell_lib $sram_libs]
}

# parasitics
# A net that shares its name with an instance loses its nodes in the reader
# (STA-1652), so any message from the reader fails the check.
sta::redirect_string_begin
set failed [catch {read_spef $parasitics} message]
set text [string trim [sta::redirect_string_end]]
set messages [regexp -all -line {^\[(WARNING|ERROR)} $text]
set ok [expr {!$failed && !$messages}]
judge $ok "read_spef without messages[expr {$ok ? "" : ": $messages, first [string range [lindex [split $text \n] 0] 0 150][expr {$failed ? " $message" : ""}]"}]"

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  judge 0 "annotation report not understood: [string range $text 0 200]"
  finish
}

# an unannotated driver may stand only on a net with no load, such as an
# unused sram output or an unread input port
set loaded {}
foreach name [lrange [split $text \n] 1 end] {
  set name [string trim $name]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend loaded $name
    continue
  }
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load]} {
      lappend loaded $name
      break
    }
  }
  $pins finish
}
judge [expr {![llength $loaded] && $partial == 0}] \
  "every loaded net annotated ($unannotated drivers without parasitics, [llength $loaded] listed pins on loaded nets[expr {[llength $loaded] ? ": [lrange $loaded 0 4]" : ""}], $partial partly annotated)"

# clock networks
# from a pin forward through nets and tree cells; registers and macros end a
# branch, and a clock gate passes from CLK to GCLK
set registers {}
foreach inst [sta::all_registers -cells] {
  dict set registers $inst 1
}
proc walk {starts} {
  global registers
  set seen [dict create]
  set queue $starts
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
  return [dict keys $seen]
}

set network [walk [lmap port {clk_pll clk_osc clk_fab scan_clk} {sta::find_pin $port}]]
set port_pin [sta::find_pin clk_cmp_out]
set sinks [dict create $port_pin 1]
foreach pin [sta::all_registers -clock_pins] {
  dict set sinks $pin 1
}

set roots [dict create \
  compare {clock_switch.cmp_test_mux.merge/Y} \
  fabric {fab_test_mux.merge/Y} \
  switch {clock_switch.pll_test_mux.merge/Y clock_switch.osc_test_mux.merge/Y}]
set tree_of [dict create]
dict for {tree names} $roots {
  set starts {}
  foreach name $names {
    set pin [sta::find_pin $name]
    judge [expr {$pin ne "NULL"}] "$tree tree root $name found"
    if {$pin ne "NULL"} {
      lappend starts $pin
    }
  }
  foreach pin [walk $starts] {
    if {[dict exists $sinks $pin]} {
      dict set tree_of $pin $tree
    }
  }
}
dict for {pin tree} $sinks {
  if {![dict exists $tree_of $pin]} {
    dict set tree_of $pin other
  }
}
line "\n[llength $network] clock network pins, [dict size $sinks] sinks"

# arrivals
# {scene clock} of every clock that passes a pin, with the latest rise at the
# pin less the time of the source edge that launched it. An inverted branch,
# such as that of the switch flops that act on the falling edge, rises on the
# falling source edge.
proc clock_paths {pin} {
  global ideal edge_times
  set found {}
  set vertex [lindex [$pin vertices] end]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> scene clock edge kind]} {
        continue
      }
      if {$kind eq "ideal"} {
        dict set ideal $scene $clock 1
      }
      set key [list $scene $clock]
      if {$transition eq "rise"} {
        set time [expr {[$path arrival] - [dict get $edge_times $scene $clock $edge]}]
        if {![dict exists $found $key] || [dict get $found $key] eq "" || $time > [dict get $found $key]} {
          dict set found $key $time
        }
      } elseif {![dict exists $found $key]} {
        dict set found $key {}
      }
    }
    $paths finish
  }
  return $found
}

set ideal [dict create]
sta::worst_slack_cmd max
set edge_times [dict create]
foreach mode $modes {
  sta::set_cmd_scene [get_scenes $mode]
  foreach clock [sta::all_clocks] {
    dict set edge_times $mode [sta::get_name $clock] ^ [$clock time rise]
    dict set edge_times $mode [sta::get_name $clock] v [$clock time fall]
  }
}

# the forwarded clock at clk_cmp_out counts as the clock of the compare tree
set compare_root [sta::find_pin clock_switch.cmp_test_mux.merge/Y]
set compare_clock [dict create]
dict for {key time} [clock_paths $compare_root] {
  dict set compare_clock {*}$key 1
}

set arrivals [dict create]
set carried [dict create]
set clocked [dict create]
foreach pin [lsort -unique [concat $network [dict keys $sinks]]] {
  dict for {key time} [clock_paths $pin] {
    lassign $key scene clock
    if {$pin eq $port_pin && $clock eq "clk_cmp_out" && [dict exists $compare_clock $scene]} {
      set clock [lindex [dict keys [dict get $compare_clock $scene]] 0]
      set key [list $scene $clock]
    }
    dict lappend carried $key $pin
    if {[dict exists $sinks $pin] && $time ne ""} {
      dict lappend arrivals [list $scene $clock [dict get $tree_of $pin]] [list $time [get_full_name $pin]]
      dict set clocked $scene $pin 1
    }
  }
}
foreach mode $modes {
  judge [expr {![dict exists $ideal $mode]}] "$mode: every clock propagated[expr {[dict exists $ideal $mode] ? ", ideal: [dict keys [dict get $ideal $mode]]" : ""}]"
}

# unclocked sinks; an sram port that is tied off has no clock
foreach mode $modes {
  set unclocked {}
  set tied 0
  dict for {pin tree} $tree_of {
    if {[dict exists $clocked $mode $pin]} {
      continue
    }
    set driven 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_driver] && ([$other is_top_level_port] || ![string match *__con* [[[$other instance] liberty_cell] name]])} {
        set driven 1
      }
    }
    $pins finish
    if {$driven} {
      lappend unclocked [get_full_name $pin]
    } else {
      incr tied
    }
  }
  judge [expr {![llength $unclocked]}] "$mode: every sink clocked, $tied tied off[expr {[llength $unclocked] ? ", [llength $unclocked] without a clock: [lrange $unclocked 0 4]" : ""}]"
}

# insertion and skew
line "\ninsertion and skew, ns"
line [format "%-6s %-6s %-10s %-8s %6s %7s %7s %7s %7s  %s" corner mode clock tree sinks min median max skew result]
set worst_sinks {}
set missed {}
set rows 0
foreach mode $modes {
  set keys [lsort [lsearch -all -inline -index 0 -exact [dict keys $arrivals] $mode]]
  if {![llength $keys]} {
    judge 0 "$mode: no clock reaches a sink"
  }
  foreach key $keys {
    lassign $key mode clock tree
    set entries [lsort -real -index 0 [dict get $arrivals $key]]
    set count [llength $entries]
    set first [lindex $entries 0 0]
    set last [lindex $entries end 0]
    set median [lindex $entries [expr {$count / 2}] 0]
    set skew [expr {$last - $first}]
    set limited [expr {$tree in {compare fabric}}]
    if {$limited} {
      set ok [expr {$last <= $insertion_limit * 1e-9 + 1e-15 && $skew <= $skew_limit * 1e-9 + 1e-15}]
      set result [expr {$ok ? "pass" : "FAIL"}]
    } else {
      set result "no limit"
    }
    line [format "%-6s %-6s %-10s %-8s %6d %7s %7s %7s %7s  %s" $corner $mode $clock $tree $count \
      [ns $first] [ns $median] [ns $last] [ns $skew] $result]
    incr rows
    if {$limited} {
      lappend worst_sinks [list $mode $clock $tree [lrange $entries end-2 end] [lrange $entries 0 1]]
      if {$last > $insertion_limit * 1e-9 + 1e-15} {
        lappend missed "$mode $clock $tree tree: insertion [ns $last] ns at [lindex $entries end 1], limit $insertion_limit ns"
      }
      if {$skew > $skew_limit * 1e-9 + 1e-15} {
        lappend missed "$mode $clock $tree tree: skew [ns $skew] ns ([ns $first] to [ns $last]), limit $skew_limit ns"
      }
    }
  }
}

line ""
foreach text $missed {
  judge 0 $text
}
judge [expr {[llength $worst_sinks] > 0}] "[llength $worst_sinks] compare and fabric tree rows judged, [llength $missed] over a limit"

line "\nlatest and earliest sinks, ns"
foreach entry $worst_sinks {
  lassign $entry mode clock tree latest earliest
  foreach sink [lreverse $latest] {
    line [format "%-6s %-10s %-8s latest   %7s  %s" $mode $clock $tree [ns [lindex $sink 0]] [lindex $sink 1]]
  }
  foreach sink $earliest {
    line [format "%-6s %-10s %-8s earliest %7s  %s" $mode $clock $tree [ns [lindex $sink 0]] [lindex $sink 1]]
  }
}

# slew on the clock networks
# the larger of rise and fall at the pin in the mode's scene, as the timer
# has it, so a slow side input of a tree cell counts too
set over_pins {}
proc pin_slew {pin scene} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set value [$vertex slew_scenes_string $transition [get_scenes $scene] max 0 4]
      set worst [expr {max($worst, $value)}]
    }
  }
  return $worst
}

line "\nclock network slew, ns"
line [format "%-6s %-6s %-10s %6s %7s  %-8s %s" corner mode clock pins worst result "worst pin"]
foreach mode $modes {
  foreach key [lsort [lsearch -all -inline -index 0 -exact [dict keys $carried] $mode]] {
    lassign $key mode clock
    set slews {}
    set pins [dict get $carried $key]
    foreach pin $pins {
      set slew [pin_slew $pin $mode]
      lappend slews [list $slew [get_full_name $pin]]
      if {$slew > $slew_limit + 1e-6} {
        dict set over_pins $mode [get_full_name $pin] $slew
      }
    }
    set slews [lsort -real -index 0 $slews]
    set worst [lindex $slews end]
    line [format "%-6s %-6s %-10s %6d %7.3f  %-8s %s" $corner $mode $clock [llength $slews] [lindex $worst 0] \
      [expr {[lindex $worst 0] > $slew_limit + 1e-6 ? "FAIL" : "pass"}] [lindex $worst 1]]
    incr rows
  }
}
line ""
foreach mode $modes {
  if {![dict exists $over_pins $mode]} {
    judge 1 "$mode: every clock network pin within $slew_limit ns"
    continue
  }
  foreach {name slew} [lsort -real -decreasing -stride 2 -index 1 [dict get $over_pins $mode]] {
    judge 0 [format "%s: slew %.3f ns at %s, limit %.2f ns" $mode $slew $name $slew_limit]
  }
}

# clock pin slew at the typical corner, for information
if {$corner eq "tt"} {
  line "\nslew at register clock pins, tt, against [expr {round($typical_pin_slew * 1000)}] ps (judged by the sign-off command)"
  foreach mode $modes {
    set worst {0.0 none}
    set above 0
    dict for {pin tree} $tree_of {
      if {$pin eq $port_pin || ![dict exists $clocked $mode $pin]} {
        continue
      }
      set slew [pin_slew $pin $mode]
      if {$slew > $typical_pin_slew} {
        incr above
      }
      if {$slew > [lindex $worst 0]} {
        set worst [list $slew [get_full_name $pin]]
      }
    }
    line [format "%-6s worst %.3f ns at %s, %d pins above %.3f ns" $mode {*}$worst $above $typical_pin_slew]
  }
}

judge [expr {$rows > 0}] "figures read for $rows clock rows"
finish
