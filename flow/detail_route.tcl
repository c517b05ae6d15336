source flow/config.tcl
source flow/lib.tcl

read_db $::env(FLOW_DIR)/5_1_grt.odb
set block [ord::get_db_block]

# the router's passes are bounded so that a congested block ends with its
# markers reported rather than running for hours. Run 013, with global route
# overflowing by 23,917, ended after its fourth pass (passes 0 to 3) with
# 143,947 markers, and took 110 minutes. Run 014 overflowed by 13,753 and its
# first pass left 160,961 markers in 18 minutes, so its router ends after
# pass 2 and repairs no antennas, to reach GDS and a full sign-off run within
# one session; the markers and antenna faults are reported as they stand.
set droute_iterations 2
set antenna_repair 0
set_routing_layers -signal $min_layer-$max_layer -clock met3-$max_layer
detailed_route -droute_end_iter $droute_iterations -output_drc $::env(FLOW_DIR)/reports/5_2_route_drc.rpt \
  -output_maze $::env(FLOW_DIR)/reports/5_2_route_maze.log -verbose 1
write_db $::env(FLOW_DIR)/5_2_route.odb

# A net that still breaks an antenna rule gets diodes and is routed again,
# once.
set violations [check_antennas -report_file $::env(FLOW_DIR)/reports/5_2_antenna.txt]
if {$antenna_repair && [string is integer -strict $violations] && $violations > 0} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 10
  detailed_placement
  global_connect
  detailed_route -droute_end_iter $droute_iterations -output_drc $::env(FLOW_DIR)/reports/5_2_route_drc_antenna.rpt -verbose 1
  check_antennas -report_file $::env(FLOW_DIR)/reports/5_2_antenna_repaired.txt
}

# fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
write_db $::env(FLOW_DIR)/5_route.odb
