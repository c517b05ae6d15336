source flow/config.tcl
source flow/lib.tcl

read_kit
read_verilog $::env(FLOW_DIR)/1_synth.v
link_design $design
set block [ord::get_db_block]

# outline from the utilization rule
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization + $pll_keepout * $pll_keepout}]

set site_width 0.46
set row_height 2.72
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_width [expr {round(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
set core_x1 [expr {$core_x0 + $core_width}]

# The mask tables sit on the bottom row and the log macros under the top
# edge, so both core edges follow the SRAM top-edge rule. Rows start on the
# die's row grid.
set table_height 397.5
lassign $macro_top_window low high
set core_y0 [expr {ceil($core_margin / $row_height) * $row_height}]
while {fmod($core_y0 + $table_height, $gcell_pitch) < $low || fmod($core_y0 + $table_height, $gcell_pitch) > $high} {
  set core_y0 [expr {$core_y0 + $row_height}]
}
set target [expr {round($core_area / $core_width / $row_height)}]
for {set step 0} {$step < 20} {incr step} {
  set rows [expr {$target + ($step % 2 ? -1 : 1) * (($step + 1) / 2)}]
  set offset [expr {fmod($core_y0 + $rows * $row_height, $gcell_pitch)}]
  if {$offset >= $low && $offset <= $high} {
    break
  }
}
set core_y1 [expr {$core_y0 + $rows * $row_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_tracks

# macros
set logs {}
set prefetch {}
set tables {}
foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
  set master [[$inst getMaster] getName]
  set clock_net [[$inst findITerm clk1] getNet]
  set clock_driver [lindex [$clock_net getITerms] 0]
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set clock_driver $iterm
    }
  }
  if {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    lappend tables $inst
  } elseif {[string match *conb* [[[$clock_driver getInst] getMaster] getName]]} {
    lappend logs $inst
  } else {
    lappend prefetch $inst
  }
}

# The log row sits log_drop below the north edge, so that the band above it
# holds the fetch unit, the fabric sides of both FIFOs and the dump writer
# under the AXI field, which spans 1,140 um of that edge.
set log_width 683.1
set log_height 416.54
set x [expr {$core_x1 - 3 * $log_width - 2 * $macro_channel}]
foreach inst $logs {
  set log_y [lindex [place_sram $inst $x [expr {$core_y1 - $log_drop - $log_height}] R0] 1]
  set x [expr {$x + $log_width + $macro_channel}]
}

set table_width 479.78
set table_x0 [expr {$core_x1 - 2 * $table_width - $macro_channel}]
set x $table_x0
foreach inst $tables {
  place_sram $inst $x $core_y0 MX
  set x [expr {$x + $table_width + $macro_channel}]
}

# prefetch pair west of the mask tables, prefetch_band below the log row, word
# 0 east. The compare array and the decompressor then take the east region
# between the log row and the tables, beside the unload pins.
set pair_width [expr {2 * $log_width + $prefetch_channel}]
set prefetch_x0 [expr {round(($table_x0 - 2 * $macro_channel - $pair_width) / $site_width) * $site_width}]
set x $prefetch_x0
set y [expr {$log_y - $prefetch_band - $log_height}]
foreach inst [lreverse $prefetch] {
  set prefetch_y [lindex [place_sram $inst $x $y MX] 1]
  set x [expr {$x + $log_width + $prefetch_channel}]
}

# PLL keep-out
set keepout [list $core_x0 $core_y0 [expr {$core_x0 + $pll_keepout}] [expr {$core_y0 + $pll_keepout}]]
create_blockage -region $keepout
set tech [ord::get_db_tech]
foreach layer {met1 met2 met3 met4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    0 0 [ord::microns_to_dbu [lindex $keepout 2]] [ord::microns_to_dbu [lindex $keepout 3]]
}

# channels between SRAMs take no logic
set log_y1 [expr {$log_y + $log_height}]
foreach channel [list \
  [list [expr {$core_x1 - 2 * $log_width - 2 * $macro_channel}] $log_y [expr {$core_x1 - 2 * $log_width - $macro_channel}] $log_y1] \
  [list [expr {$core_x1 - $log_width - $macro_channel}] $log_y [expr {$core_x1 - $log_width}] $log_y1] \
  [list [expr {$prefetch_x0 + $log_width}] $prefetch_y [expr {$prefetch_x0 + $log_width + $prefetch_channel}] [expr {$prefetch_y + $log_height}]] \
  [list [expr {$table_x0 + $table_width}] $core_y0 [expr {$table_x0 + $table_width + $macro_channel}] [expr {$core_y0 + $table_height}]]] {
  create_blockage -region $channel -soft
}

# rows under the keep-out and macros
set keepout_x1 [ord::microns_to_dbu [expr {$core_x0 + ceil($pll_keepout / $site_width) * $site_width}]]
set keepout_y1 [ord::microns_to_dbu [lindex $keepout 3]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y1 || [$box xMin] >= $keepout_x1} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set sites [expr {([$box xMax] - $keepout_x1) / [$row_site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $keepout_x1 [$box yMin] $orient HORIZONTAL $sites [$row_site getWidth]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The kit's obstructions on met1 and met2 stop 0.62 um inside each SRAM's
# outline, and wires in that margin touched its edge shapes in LVS, so both
# layers are blocked over the whole outline and a spacing beyond it.
set edge_clearance [ord::microns_to_dbu 0.14]
foreach inst $srams {
  set box [$inst getBBox]
  foreach layer {met1 met2} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {[$box xMin] - $edge_clearance}] [expr {[$box yMin] - $edge_clearance}] \
      [expr {[$box xMax] + $edge_clearance}] [expr {[$box yMax] + $edge_clearance}]
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell

# pins
# Every AXI pin is on the north edge, in a field of 1,140 um from the west end
# (about 2.7 um a pin on alternating met2 and met4): the read channel above the
# fetch unit, then the control port and clk_fab, then the write channels above
# the dump writer.
set middle [expr {$die_y1 / 2}]
set south_x0 [expr {$core_x0 + $pll_keepout + 10}]
set field_groups [dict create read {} control {} write {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^m_axi_(ar|r)} $name]} {
    dict lappend field_groups read $name
  } elseif {[string match m_axi_* $name]} {
    dict lappend field_groups write $name
  } elseif {[string match ctl_* $name] || $name in {clk_fab rst_fab_n}} {
    dict lappend field_groups control $name
  }
}
set field_pins 0
dict for {group names} $field_groups {
  incr field_pins [llength $names]
}
set x $core_x0
dict for {group names} $field_groups {
  set width [expr {$axi_field_width * [llength $names] / $field_pins}]
  set_io_pin_constraint -pin_names $names -region top:$x-[expr {$x + $width}]
  set x [expr {$x + $width}]
}
set_io_pin_constraint -pin_names {unload_* seq_* clk_cmp_out} -region right:[expr {$core_y0 + $table_height + 10}]-$middle
set_io_pin_constraint -pin_names {clk_pll clk_osc scan_clk} -region bottom:$south_x0-[expr {$south_x0 + 20}]
set_io_pin_constraint -pin_names {rate_sel pll_lock rate_ack rst_cmp_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]} \
  -region bottom:[expr {$south_x0 + 40}]-[expr {$table_x0 - 20}]
set_io_pin_constraint -pin_names {scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_out[12] scan_out[13] scan_out[14] scan_out[15]} \
  -region left:[expr {$middle - 20}]-[expr {$middle + 80}]
place_pins -hor_layers $io_hor_layer -ver_layers $io_ver_layers \
  -exclude left:0-[expr {$core_y0 + $pll_keepout}] -exclude bottom:0-[expr {$core_x0 + $pll_keepout}]

source flow/pdn.tcl

# reports
set report [open $::env(FLOW_DIR)/reports/floorplan.txt w]
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_x1 $die_y1 $core_width [expr {$core_y1 - $core_y0}]]
puts $report [format "cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * ($core_y1 - $core_y0) - $pll_keepout * $pll_keepout)}]]
foreach inst $srams {
  set box [$inst getBBox]
  set top [ord::dbu_to_microns [$box yMax]]
  puts $report [format "%-45s %-3s x %8.2f y %8.2f top %8.2f (%.2f above the routing grid)" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $top [expr {fmod($top, $gcell_pitch)}]]
}

# port faces: port 0 must face the logic, never a core edge
set core [$block getCoreArea]
foreach inst $srams {
  set box [$inst getBBox]
  set faces {}
  foreach pin {clk0 csb0 din0[0] dout0[0] clk1 csb1 dout1[0]} {
    set pin_box [[$inst findITerm $pin] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set distance [dict create \
      west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set face [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    set edge [dict create west [$core xMin] east [$core xMax] south [$core yMin] north [$core yMax]]
    set outer [expr {[dict get $edge $face] == [dict get [dict create west [$box xMin] east [$box xMax] south [$box yMin] north [$box yMax]] $face]}]
    lappend faces "$pin:$face[expr {$outer ? " (core edge)" : ""}]"
  }
  puts $report "[$inst getName] [join $faces {, }]"
}
close $report

write_db $::env(FLOW_DIR)/2_floorplan.odb
