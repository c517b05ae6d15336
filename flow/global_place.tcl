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

# Global placement follows wirelength and the router's estimate alone. The
# unit guides of runs 005 to 013 (flow/guides.tcl, kept for comparison) acted
# as fences and packed the fetch unit and FIFO storage into the west column at
# a third of its area, which overflowed global routing there. On run 013's
# netlist and floorplan a global route of the placed block overflowed by
# 16,500 to 18,000 with the guides at 0.45 (run 012) and without them by 6,518
# at 0.45 (fast clk_pll -0.26 ns, TNS -0.26 ns at placement), 5,050 at 0.40
# (-0.98 ns), 2,333 at 0.35 (-1.85 ns) and 835 at 0.30 (-2.42 ns) (run 014
# trials), against -0.49 ns and TNS -72.9 ns with the guides.
set_routing_layers -signal $min_layer-$max_layer
set groups {}
set blockage_density {}
if {$placement_guides} {
  source flow/guides.tcl
}
global_placement -density $place_density -routability_driven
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
