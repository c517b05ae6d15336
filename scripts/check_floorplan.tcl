source flow/config.tcl

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$flow_dir/3_place.odb"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$flow_dir/2_floorplan.odb"}]
set failures 0

proc judge {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# a bus bit keeps its escaped name when the netlist came from split ports
proc find_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  return $bterm
}

# a net and the nets that it drives through buffers, such as those that
# buffer_ports puts after the ports, and through the scan chains' lockup latches
proc buffered {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {__(buf|clkbuf|dlygate|dlymetal)} $master]} {
        set output [[$inst findITerm X] getNet]
      } elseif {[regexp {__dlxt[np]_} $master] && [[$iterm getMTerm] getName] eq "D"} {
        set output [[$inst findITerm Q] getNet]
      } else {
        continue
      }
      if {$output ne "NULL" && $output ni $nets} {
        lappend nets $output
      }
    }
  }
  return $nets
}

# the clock input ports behind a clock net, through buffers, gates and muxes
proc clock_sources {net} {
  global source_cache
  set key [$net getId]
  if {[info exists source_cache($key)]} {
    return $source_cache($key)
  }
  set source_cache($key) {}
  set sources {}
  foreach bterm [$net getBTerms] {
    lappend sources [$bterm getName]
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
        lappend sources {*}[clock_sources [$input getNet]]
      }
    }
  }
  set source_cache($key) [lsort -unique $sources]
  return $source_cache($key)
}

read_db $placed_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization at floorplan, with the synthesized netlist
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floor_block [[$floorplan getChip] getBlock]
set cell_area 0.0
set macro_area 0.0
foreach inst [$floor_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
  } elseif {[$master getName] ne $tap_cell} {
    set cell_area [expr {$cell_area + [area $master]}]
  }
}
set floor_core [$floor_block getCoreArea]
set keepout 400.0
set core_area [expr {[um [$floor_core dx]] * [um [$floor_core dy]] - $keepout * $keepout}]
set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set tolerance 1.0
judge [expr {abs($percent - 46.0) <= $tolerance && abs($utilization - 0.46) < 1e-6}] \
  [format "utilization at floorplan %.2f%% (46%% within %.1f points, setting %.2f)" $percent $tolerance $utilization]

# keep-out at the south-west corner of the core
set keep_x0 [$core xMin]
set keep_y0 [$core yMin]
set keep_x1 [expr {$keep_x0 + [ord::microns_to_dbu $keepout]}]
set keep_y1 [expr {$keep_y0 + [ord::microns_to_dbu $keepout]}]
set inside {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < $keep_x1 && [$box xMax] > $keep_x0 && [$box yMin] < $keep_y1 && [$box yMax] > $keep_y0} {
    lappend inside [$inst getName]
  }
}
judge [expr {$pll_keepout == $keepout}] "keep-out setting $pll_keepout um (planned $keepout)"
judge [expr {![llength $inside]}] "keep-out holds no cell ([llength $inside] found [lrange $inside 0 2])"

set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
    set blocked 1
  }
}
judge $blocked "keep-out has a placement blockage"

foreach layer {met1 met2 met3 met4} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
      set covered 1
    }
  }
  judge $covered "keep-out has a $layer routing blockage"
}

# pin sides
set field_x1 [expr {[$core xMin] + [ord::microns_to_dbu $axi_field_width]}]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set clock_x1 [expr {$keep_x1 + [ord::microns_to_dbu 100.0]}]
set misplaced [dict create north_west {} east_lower {} south_clock {} layer {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match m_axi_* $name] || $name eq "clk_fab"} {
    if {[$box yMax] != [$die yMax] || $x > $field_x1} {
      dict lappend misplaced north_west $name
    }
  } elseif {[string match unload_* $name] || [string match seq_* $name] || $name eq "clk_cmp_out"} {
    if {[$box xMax] != [$die xMax] || $y > $middle} {
      dict lappend misplaced east_lower $name
    }
  } elseif {$name in {clk_pll clk_osc scan_clk}} {
    if {[$box yMin] != [$die yMin] || $x < $keep_x1 || $x > $clock_x1} {
      dict lappend misplaced south_clock $name
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > [[$tech findLayer $max_layer] getRoutingLevel]} {
        dict lappend misplaced layer $name
      }
    }
  }
}
judge [expr {![llength [dict get $misplaced north_west]]}] "every axi pin and clk_fab in the field at the west end of the north edge ([llength [dict get $misplaced north_west]] outside) [lrange [dict get $misplaced north_west] 0 2]"
judge [expr {![llength [dict get $misplaced east_lower]]}] "unload, sequencer and clk_cmp_out pins in the lower half of the east edge [lrange [dict get $misplaced east_lower] 0 2]"
judge [expr {![llength [dict get $misplaced south_clock]]}] "rate and scan clocks on the south edge beside the keep-out [dict get $misplaced south_clock]"
judge [expr {![llength [dict get $misplaced layer]]}] "pins on $max_layer or below [lrange [dict get $misplaced layer] 0 2]"

# macro orientation and port-0 faces
# port 0 of both kit srams sits on the west and south faces in R0, and its
# faces must lie at least one channel from the core edge
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$master getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    set planned MX
  } elseif {[string match *log* $name]} {
    set planned R0
  } else {
    set planned MX
  }
  judge [expr {[$inst getOrient] eq $planned}] "$name in [$inst getOrient] (planned $planned)"

  set box [$inst getBBox]
  set gaps [dict create \
    west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]]
  set outward {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(clk|csb|web|addr|din|dout|wmask)0} $pin]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set reach [dict create \
      west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set face [lindex [lsort -stride 2 -index 1 -integer $reach] 0]
    if {[dict get $gaps $face] < [ord::microns_to_dbu $macro_channel]} {
      lappend outward "[regsub {\[.*} $pin {}]:$face"
    }
  }
  judge [expr {![llength $outward]}] "$name port 0 faces the logic [lsort -unique $outward]"
}

# scan chains, each from scan_in to scan_out of the same index
set chains [dict create compare 0 fabric 0]
for {set chain 0} {$chain < 16} {incr chain} {
  set expected [expr {$chain < 12 ? "compare" : "fabric"}]
  set net [[find_port $block "scan_in\[$chain\]"] getNet]
  set scan_out [[find_port $block "scan_out\[$chain\]"] getNet]
  set length 0
  set domains {}
  while {$net ne "NULL"} {
    set next "NULL"
    foreach branch [buffered $net] {
      foreach iterm [$branch getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set flop [$iterm getInst]
          set clock [$flop findITerm CLK]
          if {$clock eq "NULL"} {
            set clock [$flop findITerm CLK_N]
          }
          set sources [clock_sources [$clock getNet]]
          lappend domains [expr {"clk_fab" in $sources ? "fabric" : "compare"}]
          set next [[$flop findITerm Q] getNet]
          incr length
        }
      }
    }
    if {$length > 100000} {
      break
    }
    set last $net
    set net $next
  }
  set ends_at_port [expr {$length > 0 && $scan_out in [buffered $last]}]
  set ok [expr {$length > 0 && $ends_at_port && [lsort -unique $domains] eq $expected}]
  if {$ok} {
    dict incr chains $expected
  }
  set end [expr {$ends_at_port ? "ends at scan_out\[$chain\]" : "does not reach scan_out\[$chain\]"}]
  judge $ok "chain $chain: $length registers, [lsort -unique $domains] domain, $end (planned $expected)"
}
judge [expr {[dict get $chains compare] == 12 && [dict get $chains fabric] == 4 && $scan_chains_cmp == 12 && $scan_chains_fab == 4}] \
  "[dict get $chains compare] compare and [dict get $chains fabric] fabric chains, settings $scan_chains_cmp and $scan_chains_fab (planned 12 and 4)"

# routing layers
judge [expr {$min_layer eq "met1" && $max_layer eq "met4"}] "signal routing from $min_layer to $max_layer (planned met1 to met4)"
# via stacks leave short pads on met2 and met3, so only rails and straps count
set strap_length [ord::microns_to_dbu 10.0]
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && max([$wire getDX], [$wire getDY]) > $strap_length} {
        lappend supply_layers [[$wire getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
judge [expr {$supply_layers eq {met1 met4 met5}}] "supply on $supply_layers (planned met1 rails, met4 and met5 straps)"

# antenna views
# check_antennas counts an input as a gate only where its view gives a gate
# area, and counts a diode's gate area against the net that it protects
set bare_inputs {}
set diode_gates {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set modelled [$mterm hasDefaultAntennaModel]
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        if {$modelled} {
          lappend diode_gates [$master getName]/[$mterm getName]
        }
      } elseif {!$modelled} {
        lappend bare_inputs [$master getName]/[$mterm getName]
      }
    }
  }
}
judge [expr {![llength $bare_inputs]}] "antenna: every input pin has a gate area ([llength $bare_inputs] without, [lrange $bare_inputs 0 2])"
judge [expr {![llength $diode_gates]}] "antenna: no diode pin has a gate area ([llength $diode_gates] with one, [lrange $diode_gates 0 2])"

if {$failures} {
  puts "floorplan check failed: $failures"
  exit 1
}
puts "floorplan check passed"
