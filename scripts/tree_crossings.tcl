# tree wires that cross an SRAM
# A node, trunk or branch wire whose two L-shaped paths both cross an SRAM is
# routed round it on met3 and met4, which the placement estimate does not
# see. Lists each such wire of the compare and fabric trees and counts them.

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set database [expr {[info exists ::env(CROSSINGS_DB)] ? $::env(CROSSINGS_DB) : "$flow_dir/4_cts.odb"}]
set report_path [expr {[info exists ::env(CROSSINGS_REPORT)] ? $::env(CROSSINGS_REPORT) : "$flow_dir/reports/tree_crossings.txt"}]
read_db $database
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$inst getName]]
  }
}

# macros that a horizontal or vertical segment crosses, 1 um inside their edges
proc crossed {x0 y0 x1 y1} {
  global macros
  set names {}
  foreach macro $macros {
    lassign $macro a b c d name
    if {max($x0, $x1) > $a + 1 && min($x0, $x1) < $c - 1 && max($y0, $y1) > $b + 1 && min($y0, $y1) < $d - 1} {
      lappend names $name
    }
  }
  return $names
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set report [open $report_path w]
puts $report "tree wires whose two L-shaped paths both cross an SRAM, $database"
set count 0
set wires 0
foreach inst [$block getInsts] {
  if {![regexp {^clk_(cmp|fab)_(trunk|node|branch)} [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  lassign [location $inst] x0 y0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal] || [string match *diode* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    incr wires
    set load [$iterm getInst]
    lassign [location $load] x1 y1
    set across [concat [crossed $x0 $y0 $x1 $y0] [crossed $x1 $y0 $x1 $y1]]
    set up [concat [crossed $x0 $y0 $x0 $y1] [crossed $x0 $y1 $x1 $y1]]
    if {[llength $across] && [llength $up]} {
      puts $report [format "%-24s (%.0f, %.0f) to %-28s (%.0f, %.0f) %s" [$inst getName] $x0 $y0 \
        [$load getName] $x1 $y1 [lsort -unique [concat $across $up]]]
      incr count
    }
  }
}
puts $report "$count of $wires tree wires cross an SRAM"
close $report
puts "$count of $wires tree wires cross an SRAM"
