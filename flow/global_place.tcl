source flow/config.tcl
source flow/lib.tcl

read_db $::env(FLOW_DIR)/2_floorplan.odb
set block [ord::get_db_block]

# scan flops: each register becomes its scan twin under the same name, with
# the scan enable joined now so that placement sees its load
set scan_enable [[$block findBTerm scan_en] getNet]
set library [ord::get_db]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sky130_fd_sc_hd__df* $master]} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$library findMaster [string map {__df __sdf} $master]] $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
}
global_connect

# supplies
# the cells are not on rows yet, so only the grid, the macros and the taps count
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# macros fixed, inside the core, clear of the keep-out and of each other
set core [$block getCoreArea]
set keepout_x1 [expr {[$core xMin] + [ord::microns_to_dbu $pll_keepout]}]
set keepout_y1 [expr {[$core yMin] + [ord::microns_to_dbu $pll_keepout]}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend macro_faults "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name leaves the core"
  }
  if {[$box xMin] < $keepout_x1 && [$box yMin] < $keepout_y1} {
    lappend macro_faults "$name enters the keep-out"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$inst getId] < [$other getId] && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_faults "$name overlaps [$other getName]"
    }
  }
}
if {[llength $macro_faults]} {
  error "illegal macro placement: [join $macro_faults {, }]"
}

# constraints, read here so that a name that matches nothing stops the flow
read_timing

# The repair stage runs in a session of its own, because repair_design made
# no progress after global placement in the same session.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding

# Global placement follows wirelength and the router's estimate alone, at a
# density of 0.30. With the floorplan of run 016 it already places the units
# by their data flow (fetch and dump logic under the AXI field, the compare
# array east between the log row and the mask tables), and a global route of
# the placed block with the router's capacity of the route stage overflowed
# by 59,194 at 0.45, 12,225 at 0.35, 81 at 0.30 and 110 at 0.25, with fast
# clk_pll at -0.38, -0.61, -0.25 and -0.68 ns (run 016 trials). The unit
# guides of runs 005 to 013 (flow/guides.tcl) acted as fences and packed the
# west column.
set_routing_layers -signal $min_layer-$max_layer
set groups {}
set blockage_density {}
if {$placement_guides} {
  source flow/guides.tcl
}

# clock entry group
# The clock switch (its synchronizers, activity detector, enable registers and
# gating, NAND muxes and test muxes) and the clock input buffers are held in a
# box beside the clock pins, with the logic that feeds only them. Placed
# freely in run 015, its enable registers lay away from the NAND gates and the
# entry took 2.5 to 3.3 ns at ss.
set entry_cells {}
foreach inst [$block getInsts] {
  if {[string match clock_switch.* [$inst getName]]} {
    dict set entry_cells $inst 1
  }
}
foreach port {clk_pll clk_osc scan_clk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    dict set entry_cells [$iterm getInst] 1
  }
}
set frontier [dict keys $entry_cells]
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$input getNet] getITerms] {
        set driver [$iterm getInst]
        if {![$iterm isOutputSignal] || [dict exists $entry_cells $driver] || ![string match _* [$driver getName]]} {
          continue
        }
        set outside 0
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal] && ![dict exists $entry_cells [$load getInst]]} {
            set outside 1
          }
        }
        if {!$outside && ![llength [[$iterm getNet] getBTerms]]} {
          dict set entry_cells $driver 1
          lappend next $driver
        }
      }
    }
  }
  set frontier $next
}

# The group is laid out in rows at about half density and held fixed through
# global placement. A region for it made the placer count every blockage
# against the region's area and diverge (GPL-0304).
lassign $switch_box switch_width switch_height
set site_dbu [ord::microns_to_dbu 0.46]
set row_dbu [ord::microns_to_dbu 2.72]
set entry_x0 [expr {[$core xMin] + int(ceil(($pll_keepout + 2.0) / 0.46)) * $site_dbu}]
set entry_x1 [expr {$entry_x0 + [ord::microns_to_dbu $switch_width]}]
set x $entry_x0
set y [expr {[$core yMin] + $row_dbu}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $entry_cells]] {
  set width [[$inst getMaster] getWidth]
  if {$x + $width > $entry_x1} {
    set x $entry_x0
    incr y $row_dbu
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set x [expr {$x + 2 * $width + $site_dbu}]
}
puts [format "clock entry group: %d cells in %.1f x %.1f um" [dict size $entry_cells] $switch_width [ord::dbu_to_microns [expr {$y + $row_dbu - [$core yMin]}]]]

global_placement -density $place_density -routability_driven
foreach inst [dict keys $entry_cells] {
  $inst setPlacementStatus PLACED
}
foreach group $groups {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
foreach {blockage density} $blockage_density {
  $blockage setMaxDensity $density
}

source flow/scan.tcl

# legal here already, since the floorplan check reads this database
detailed_placement

write_db $::env(FLOW_DIR)/3_1_global.odb
