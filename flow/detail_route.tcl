source flow/config.tcl
source flow/lib.tcl

read_db $::env(FLOW_DIR)/5_1_grt.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock met3-$max_layer

# The router runs until no marker is left or droute_iterations passes have
# run. It starts on whatever overflow the route stage's global route leaves,
# since that stage routes with -allow_congestion and nothing here checks it.
# Run 027's global route overflowed by 281 and this route ended with no
# marker. Runs 013 to 015 started on overflows of 1,458 to 23,917 and still
# left 64,573 to 143,947 markers after three or four passes.
detailed_route -droute_end_iter $droute_iterations -output_drc $::env(FLOW_DIR)/reports/5_2_route_drc.rpt \
  -output_maze $::env(FLOW_DIR)/reports/5_2_route_maze.log -verbose 1
write_db $::env(FLOW_DIR)/5_2_route.odb

# antennas
# A net that still breaks an antenna rule gets diodes and is routed again.
# The srams' run-time views carry a gate area on their inputs, so their
# control nets are repaired too. In run 016 the repair of 781 nets inserted
# 2,364 diodes, and the legaliser then moved enough cells that the second
# route started at 89,267 markers and still had 21,171 after four passes and
# 40 minutes, so the repair is off until it runs at global route.
set antenna_repair 0
set violations [check_antennas -report_file $::env(FLOW_DIR)/reports/5_2_antenna.txt]
if {$antenna_repair && [string is integer -strict $violations] && $violations > 0} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10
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
