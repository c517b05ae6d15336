source flow/config.tcl
source flow/lib.tcl

read_db $::env(FLOW_DIR)/4_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_timing
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding

# global route
# Signals stay on met1 to met4 and the clock nets on met3 and met4, the layers
# that the trunk was estimated on. The adjustments leave room for detailed
# routing around the cell pins on met1 and met2.
set clock_min_layer met3
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} {met1 0.45 met2 0.35 met3 0.1 met4 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(FLOW_DIR)/reports/5_1_congestion.rpt

estimate_parasitics -global_routing
report_modes 5_1_grt
sta::redirect_file_begin $::env(FLOW_DIR)/reports/5_1_grt_clocks.txt
foreach scene {fast slow shift} {
  puts "\nscene $scene"
  report_clock_latency -scenes $scene -digits 3
}
sta::redirect_file_end

# Detailed routing takes most of the stage, so it starts only when timing at
# global route is within reach of closure.
set slack_floor -0.1
foreach side {max min} {
  set slack [expr {1e9 * [sta::worst_slack_cmd $side]}]
  if {$slack < $slack_floor} {
    error [format "worst %s slack %.3f ns at global route, below %.2f ns" $side $slack $slack_floor]
  }
}

# antennas
# the sram inputs carry a gate area in the run-time lefs, so nets into the
# macros are repaired too
set antenna_diode sky130_fd_sc_hd__diode_2
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
check_placement -verbose
write_db $::env(FLOW_DIR)/5_1_grt.odb

# detailed route
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $::env(FLOW_DIR)/reports/5_2_route_drc.rpt -verbose 1
check_antennas -report_file $::env(FLOW_DIR)/reports/5_2_antenna.txt

# fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $::env(FLOW_DIR)/5_route.odb
