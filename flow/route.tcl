source flow/config.tcl
source flow/lib.tcl

# The stage runs in three sessions. The first two repair setup with the
# global route's parasitics, fast mode and then slow mode, each alone in its
# session (GRT_STEP); the last routes the repaired block with every mode
# loaded, so that the router knows every clock net, and reports.
#
# Each repair session reads its mode's constraints again once the scenes
# exist. Read only before define_scene, the port delays' -reference_pin
# latency was left out: on a trial database after run 018 scan_out[0] read
# -0.85 ns of setup slack in fast mode where sign-off read +3.57 ns, setup
# repair chased it, and hold read -4.03 ns on the input ports. Read again in
# a session of fast mode alone, the same database gave +4.20 ns and hold of
# +0.24 ns at ss and +0.06 ns at ff. With every mode loaded, reading them
# again did not help: run 019's global route still read scan_out[3] at -1.82
# ns (sign-off +2.87 ns on run 018) and hold at -4.02 ns.
set step [expr {[info exists ::env(GRT_STEP)] ? $::env(GRT_STEP) : "final"}]
set input [dict get {fast 4_cts slow 5_1_fast final 5_1_slow} $step]
read_db $::env(FLOW_DIR)/$input.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
if {$step eq "final"} {
  read_timing_corners
} else {
  read_timing_corners $step
  read_sdc -mode $step $::env(SDC_DIR)/$step.sdc
}
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding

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

# setup repair with the routed estimate
# Repair after the tree sees the placement estimate only. In run 018 the
# fast mode's worst setup slack went from -0.11 ns after the tree to -2.01
# ns at global route and -3.67 ns at sign-off, on the codeword queue's gate
# enables, whose routed wires the estimate does not foresee. Setup is
# repaired here with the global route's parasitics, and the repaired cells
# are legalised; the next session routes every net globally again, since
# the router's incremental mode took over 15 minutes on such a repair in a
# trial after run 018, against under 4 minutes for a fresh global route.
# Hold is left to the tree stage's repair and the ECO stage.
#
# The electrical limits are repaired here too, in the fast-mode session
# ahead of its setup repair. Run 021 left 3,887 pins over the slew limit at
# ss at sign-off, mostly on signal nets whose routed load the placement
# estimate understated. In a trial on run 020's tree, repair_design here
# found 407 slew and 25 capacitance misses, resized 267 cells and added 307
# buffers in 230 s, and the slew and capacitance violator rows after the
# last session's global route fell from 1,896 to 469 (record of runs 019 to
# 021, trial N).
if {$step ne "final"} {
  estimate_parasitics -global_routing
  report_modes 5_1_${step}_before $step
  if {$step eq "fast"} {
    repair_design -verbose
    report_modes 5_1_${step}_electrical $step
  }
  repair_timing -setup -setup_margin $setup_margin -max_passes 100 -max_iterations 3000 -skip_last_gasp -verbose
  report_modes 5_1_${step}_repaired $step
  detailed_placement -max_displacement {2000 400}
  global_connect
  write_db $::env(FLOW_DIR)/5_1_$step.odb
  exit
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
