source flow/config.tcl
source flow/lib.tcl

read_db $::env(FLOW_DIR)/3_1_global.odb
set block [ord::get_db_block]
read_timing
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding
estimate_parasitics -placement

# electrical repair
buffer_ports -buffer_cell $port_buffer

# One tie cell drives every constant after synthesis, and repair_design
# stalls on that net, so the ties are split first.
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# The reset and scan enable nets reach thousands of pins, and repair_design
# spends minutes on each of them rebuilding one Steiner tree after every
# buffer, so such nets get a tree by location first.
set tree_fanout 32
set tree_threshold 200
set tree_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $tree_threshold} {
    continue
  }
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK CLK_N GATE clk0 clk1}} {
      set clock 1
      break
    }
  }
  if {!$clock} {
    lappend wide_nets $net
  }
}
foreach net $wide_nets {
  puts "buffer tree for [$net getName], [llength [$net getITerms]] pins"
  buffer_tree $net $tree_fanout $tree_buffer
}

# repair_design passes over any net that case analysis holds constant, which
# left scan_en, test_mode and both reset trees unbuffered, and the test muxes'
# enables with slews of several nanoseconds. The case analysis on their pins
# is lifted while it runs and set again as the sdc has it.
foreach mode {fast slow} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
set_mode shift
unset_case_analysis [get_ports {scan_en test_mode rst_fab_n rst_cmp_n}]

repair_design -verbose -buffer_gain 4.0

foreach mode {fast slow} {
  set_mode $mode
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
set_mode shift
set_case_analysis 1 [get_ports {scan_en test_mode rst_fab_n rst_cmp_n}]
global_connect

detailed_placement
estimate_parasitics -placement

# timing repair
# the pass and iteration limits keep the stage bounded where the rtl leaves
# paths too long
set setup_passes 100
set setup_iterations 3000
repair_timing -setup -setup_margin $setup_margin -max_passes $setup_passes -max_iterations $setup_iterations -skip_last_gasp -verbose
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
report_modes 3_place
report_design_area
write_db $::env(FLOW_DIR)/3_place.odb
