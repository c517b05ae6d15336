source flow/config.tcl
source flow/lib.tcl

read_db $::env(FLOW_DIR)/4_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_timing_corners
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding

# legalise the cells that repair moved or added, and route their nets again.
# repair_design put buffers on wires that the router had taken across the
# macros, too far from any row for the default displacement (DPL-0036 on
# three of them, run 013), so the legaliser may move a cell further.
proc legalize_and_reroute {} {
  global_route -start_incremental
  detailed_placement -max_displacement {2000 400}
  global_route -end_incremental
}

# Repair at global route is off in run 013, so that the block reaches
# detailed routing, GDS and a full sign-off run within one session: with the
# router's incremental mode off, repair_design alone took 25 minutes (1,015
# buffers for 979 slew and 53 capacitance misses) before its legalisation
# failed. The repairs stay written below for the next run.
set grt_repair 0

# global route
# Signals stay on met1 to met4, and the clock nets on met3 and met4, the layer
# that the trees were estimated on. The stock adjustments of 0.2 and 0.1 gave
# 1,458 overflow after the tree of run 015, while the detailed router's first
# pass left 94,799 markers, so the capacity left for the router is lower:
# 0.45 on met1, 0.35 on met2, 0.1 above. A placed block at density 0.30 then
# overflowed by 81, and by 12,225 at 0.35 (run 016 trials).
set clock_min_layer met3
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} {met1 0.45 met2 0.35 met3 0.1 met4 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $grt_iterations -allow_congestion -verbose \
  -congestion_report_file $::env(FLOW_DIR)/reports/5_1_congestion.rpt

# repair with the routed estimate
# The repairs run outside the router's incremental mode, and the changed cells
# are legalised and their nets routed again after each: with incremental
# routing on during repair_design, the repair of run 012 had not passed its
# first iteration after 40 minutes. Setup repairs after hold repair keep the
# hold buffers (-skip_buffer_removal).
estimate_parasitics -global_routing
report_modes 5_1_grt_before
if {$grt_repair} {
  repair_design -verbose
  legalize_and_reroute
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin -max_passes 100 -max_iterations 3000 -skip_last_gasp -verbose
  repair_timing -hold -hold_margin 0.05 -verbose
  repair_timing -setup -setup_margin $setup_margin -max_passes 100 -max_iterations 3000 -skip_last_gasp -skip_buffer_removal -verbose
  legalize_and_reroute

  # legalising the repaired cells lengthens some of their wires (see the clock
  # tree stage), so setup is repaired once more on the legal placement
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin -max_passes 100 -max_iterations 3000 -skip_last_gasp -skip_buffer_removal -verbose
  legalize_and_reroute
}

# antennas
# the sram inputs carry a gate area in the run-time lefs, so nets into the
# macros are repaired too
# In run 013 the first round found 2,456 nets over the ratio, inserted 4,193
# diodes and was still routing 21,403 nets again after 25 minutes, so it is
# off for that run; the detailed route stage checks the antennas.
set grt_antennas 0
if {$grt_antennas} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
}
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_modes 5_1_grt
report_hold_ff 5_1_grt
sta::redirect_file_begin $::env(FLOW_DIR)/reports/5_1_grt_clocks.txt
foreach scene {fast slow shift} {
  puts "\nscene $scene"
  report_clock_latency -scenes $scene -digits 3
}
sta::redirect_file_end
report_design_area
write_db $::env(FLOW_DIR)/5_1_grt.odb
