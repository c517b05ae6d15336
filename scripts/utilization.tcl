source flow/config.tcl

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$flow_dir/2_floorplan.odb"}]
set final_db [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$flow_dir/6_final.odb"}]
set report_path [expr {[info exists ::env(UTILIZATION_REPORT)] ? $::env(UTILIZATION_REPORT) : "$flow_dir/reports/utilization.txt"}]
set target 46.0
set tolerance 0.5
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

# two databases are open, so lengths are scaled by each block's own unit
proc area {block master} {
  set unit [$block getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}

proc open_block {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return [[$database getChip] getBlock]
}

# core less the keep-out at its south-west corner
proc usable_core {block} {
  global pll_keepout
  set core [$block getCoreArea]
  set unit [$block getDbUnitsPerMicron]
  return [expr {double([$core dx]) * [$core dy] / $unit / $unit - $pll_keepout * $pll_keepout}]
}

proc physical_kind {master} {
  set type [$master getType]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  } elseif {$type eq "CORE_WELLTAP"} {
    return tap
  } elseif {$type eq "CORE_SPACER" || [regexp {__(fill|decap)_} $name]} {
    return filler
  } elseif {$type eq "CORE_ANTENNACELL" || [string match *__diode_* $name]} {
    return diode
  }
  return cell
}

line "Utilization is standard-cell plus macro area over the core area less the ${pll_keepout} x ${pll_keepout} um keep-out."
line "At floorplan it counts the synthesized netlist and the macros, without the tap cells that the floorplan adds,"
line "and must be $target% within $tolerance points. The final figure is reported with the cells counted by kind."
line "Fillers and decap cells are left out of it, and a second figure leaves out the taps too, as at floorplan.\n"

set missing {}
foreach path [list $floorplan_db $final_db] {
  if {![file exists $path]} {
    lappend missing $path
  }
}
judge [expr {![llength $missing]}] "databases present [join $missing]"

# floorplan
set synthesized {}
if {[file exists $floorplan_db]} {
  set block [open_block $floorplan_db]
  set sums [dict create cell 0.0 macro 0.0 tap 0.0 filler 0.0 diode 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set synthesized [$inst getName] 1
    dict set sums [physical_kind $master] [expr {[dict get $sums [physical_kind $master]] + [area $block $master]}]
  }
  set free [usable_core $block]
  set used [expr {[dict get $sums cell] + [dict get $sums diode] + [dict get $sums macro]}]
  set percent [expr {100.0 * $used / $free}]
  line [format "\nfloorplan %s: core less keep-out %.0f um2, cells %.0f um2, macros %.0f um2, taps %.0f um2 not counted" \
    $floorplan_db $free [expr {[dict get $sums cell] + [dict get $sums diode]}] [dict get $sums macro] [dict get $sums tap]]
  judge [expr {abs($percent - $target) <= $tolerance}] [format "utilization at floorplan %.2f%% (%.1f%% within %.1f points)" $percent $target $tolerance]
}

# final layout
# The clock network is followed from the clock ports through every cell that
# is not a register or a macro, so the test muxes and the clock gates are on
# it too. Cells whose names the floorplan database does not hold were added
# by placement, the tree and repair.
proc clock_sink {master} {
  return [expr {[$master isBlock] || [regexp {__(s?e?df|dlx|dlr)} [$master getName]]}]
}

proc clock_cells {block} {
  set found {}
  set nets {}
  foreach port {clk_pll clk_osc clk_fab scan_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [clock_sink [$inst getMaster]] || [dict exists $found [$inst getName]]} {
        continue
      }
      dict set found [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

if {[file exists $final_db]} {
  set block [open_block $final_db]
  set on_clock [clock_cells $block]
  set kinds {
    logic "logic from synthesis, resized and scan flops included"
    clock "clock tree buffers and inverters added by the tree"
    repair "buffers, inverters and delay cells added by placement and repair"
    added "other cells added after floorplan, such as tie cells"
    diode "antenna diodes"
    tap "tap cells"
    macro "sram macros"
    filler "fillers and decap cells, not counted"
  }
  set counts [dict create]
  set areas [dict create]
  foreach {kind text} $kinds {
    dict set counts $kind 0
    dict set areas $kind 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [physical_kind $master]
    if {$kind eq "cell"} {
      if {[dict exists $synthesized [$inst getName]]} {
        set kind logic
      } elseif {![regexp {__(buf|clkbuf|inv|clkinv|clkinvlp|dlygate|dlymetal|clkdlybuf)} [$master getName]]} {
        set kind added
      } elseif {[dict exists $on_clock [$inst getName]]} {
        set kind clock
      } else {
        set kind repair
      }
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + [area $block $master]}]
  }

  line "\nfinal $final_db"
  line [format "%-8s %8s %12s  %s" kind cells "area um2" ""]
  foreach {kind text} $kinds {
    line [format "%-8s %8d %12.0f  %s" $kind [dict get $counts $kind] [dict get $areas $kind] $text]
  }
  set free [usable_core $block]
  set with_taps 0.0
  foreach kind {logic clock repair added diode tap macro} {
    set with_taps [expr {$with_taps + [dict get $areas $kind]}]
  }
  set without_taps [expr {$with_taps - [dict get $areas tap]}]
  line [format "\nutilization of the final layout %.2f%%, %.2f%% without taps (core less keep-out %.0f um2)" \
    [expr {100.0 * $with_taps / $free}] [expr {100.0 * $without_taps / $free}] $free]
  judge [expr {[dict get $counts logic] > 0}] "final database holds [dict get $counts logic] cells of the synthesized netlist"
}

if {$failures} {
  line "\nverdict: utilization failed ($failures)"
  close $report
  exit 1
}
line "\nverdict: utilization passed"
close $report
