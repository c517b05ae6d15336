set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
foreach {key name} {
  log0 back.log.log0.macro
  prefetch_low front.prefetch.store_low.macro
  prefetch_high front.prefetch.store_high.macro
  table_high front.decompressor.table_high.macro
} {
  set box [[$block findInst $name] getBBox]
  set macro_box($key) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
lassign $macro_box(log0) log_x0 log_y0
lassign $macro_box(prefetch_low) prefetch_x0 prefetch_y0 - prefetch_y1
set prefetch_x1 [lindex $macro_box(prefetch_high) 2]
lassign $macro_box(table_high) - - - table_y1

# one box a guide, clear of the macros
set gap 5.0
set log_band [expr {$log_y0 - $guide_log_band}]
set dump_x1 [expr {$log_x0 + $guide_dump_width}]

# The parser spread along the whole prefetch row in a band under 140 um tall
# left its select nets a millimetre long, and that band overflowed global
# routing, so it has a squarer box over the channel between the prefetch
# macros.
set guide_boxes [dict create \
  fabric [list $core_x0 $prefetch_y0 [expr {$log_x0 - $gap}] $core_y1] \
  dump [list $log_x0 [expr {$log_y0 - $guide_dump_height}] $dump_x1 [expr {$log_y0 - $gap}]] \
  log [list [expr {$dump_x1 + $gap}] $log_band $core_x1 [expr {$log_y0 - $gap}]] \
  parser [list [expr {max($dump_x1, $prefetch_x0 + $guide_parser_inset) + $gap}] [expr {$prefetch_y1 + $gap}] \
    [expr {$prefetch_x1 - $guide_parser_inset}] [expr {$log_band - $gap}]] \
  compare [list [expr {$prefetch_x1 + $gap}] [expr {$table_y1 + $gap}] $core_x1 [expr {$log_band - $gap}]] \
  decompressor [list $prefetch_x0 [expr {$table_y1 + $gap}] $prefetch_x1 [expr {$prefetch_y0 - $gap}]]]

# named cells by module path, first match wins; the clock switch stays free
# The crossing FIFOs are split by clock. The dump FIFO's write side sits with
# its writer at the west end of the log band, next to the storage, and the
# program FIFO's read side sits with the parser. Bus registers keep escaped
# brackets in their names (write_toggle\[0\]_reg).
set guide_names {
  {} {clock_switch.* cmp_reset_sync.*}
  dump {back.dump.* {dump_fifo.write_toggle\\\[*} dump_fifo.write_index* dump_fifo.read_toggle_sync.* dump_fifo.read_toggle_seen*}
  parser {program_fifo.head_stage.* {program_fifo.read_toggle\\\[*} program_fifo.read_index* program_fifo.write_toggle_sync.* program_fifo.write_toggle_seen* program_fifo.write_toggle_late* front.parser.* front.prefetch.store_* front.pattern_queue.*}
  fabric {fetch.* program_fifo.* dump_fifo.* dump_writer.* control.* fab_test_mux.* fab_reset_* test_done_sync.*}
  log {back.log.*}
  decompressor {front.decompressor.* front.group_parser.* front.codeword_queue.*}
  compare {back.* front.prefetch.* front.mask_fifo.*}
}

# Only registers, macros and kit cells keep their names after synthesis, so
# every other cell joins the guide of the nearest named cell, counted in nets
# of small fanout.
set frontier {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set name [$inst getName]
  foreach {guide patterns} $guide_names {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set guide_of($inst) $guide
        lappend frontier $inst
        break
      }
    }
    if {[info exists guide_of($inst)]} {
      break
    }
  }
}
set guide_fanout 16
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [info exists net_seen($net)]} {
        continue
      }
      set net_seen($net) 1
      if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] > $guide_fanout} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {![info exists guide_of($other_inst)] && ![$other_inst isFixed] && ![[$other_inst getMaster] isBlock]} {
          set guide_of($other_inst) $guide_of($inst)
          lappend next $other_inst
        }
      }
    }
  }
  set frontier $next
}

set groups {}
dict for {guide box} $guide_boxes {
  set region [odb::dbRegion_create $block $guide]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set group [odb::dbGroup_create $region $guide]
  lappend groups $group
  set region_area($guide) $area
  set cell_area($guide) 0.0
}
foreach inst [array names guide_of] {
  set guide $guide_of($inst)
  if {$guide eq ""} {
    continue
  }
  [$block findGroup $guide] addInst $inst
  set master [$inst getMaster]
  set cell_area($guide) [expr {$cell_area($guide) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set report [open $::env(FLOW_DIR)/reports/placement_guides.txt w]
foreach guide [dict keys $guide_boxes] {
  puts $report [format "%-13s %6d cells  %9.0f um2 in %9.0f um2  %5.1f%%" $guide [llength [[$block findGroup $guide] getInsts]] \
    $cell_area($guide) $region_area($guide) [expr {100.0 * $cell_area($guide) / $region_area($guide)}]]
}
close $report

# The placer counts every placement blockage against each guide's own area,
# which leaves a small guide with none, so blockages are lifted while the
# guides hold. No blockage lies in a guide, and the keep-out has no rows.
set blockage_density {}
foreach blockage [$block getBlockages] {
  lappend blockage_density $blockage [$blockage getMaxDensity]
  $blockage setMaxDensity 100
}
