create_clock -name clk_pll -period 12.0 [get_ports clk_pll]
create_clock -name clk_osc -period 25.0 [get_ports clk_osc]
create_clock -name clk_fab -period 10.0 [get_ports clk_fab]

# functional mode, every flop on its own clock
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the switch has settled on the oscillator side with the pll off. its enables
# come from flops, so the side is held at the gates that they open. clk_pll
# stays defined for the switch flops on its side
set_case_analysis 0 [get_pins *switch_mux.gate0/B]
set_case_analysis 1 [get_pins *switch_mux.gate1/B]

# compare clock
# fast and slow each generate clk_cmp on the switch output, and two generated
# clocks on one mux pin stop the tree builder, so clk_cmp is created once the
# tree is built. until then clk_osc reaches the compare registers through the switch
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$tree_built} {
  # the switch output is the root of the compare tree, and clk_cmp_out
  # forwards it to the sequencer, which launches the unload bus on it
  set switch_out [get_pins *switch_mux.merge/Y]
  create_generated_clock -name clk_cmp -source [get_ports clk_osc] -master_clock clk_osc -divide_by 1 $switch_out
  create_generated_clock -name clk_cmp_out -source $switch_out -master_clock clk_cmp -divide_by 1 [get_ports clk_cmp_out]
  set compare_clock clk_cmp
} else {
  # case analysis on the gates leaves clk_pll on every compare register in this
  # timer, and an exclusive group would keep both clocks there and cut the
  # switch crossings, so the arc of the idle side is disabled instead
  set_disable_timing -from A -to Y [get_cells *switch_mux.gate0]
  create_generated_clock -name clk_cmp_out -source [get_ports clk_osc] -master_clock clk_osc -divide_by 1 [get_ports clk_cmp_out]
  set compare_clock clk_osc
}
set compare_period [get_property [get_clocks clk_osc] period]

source [file join [file dirname [info script]] common.tcl]
source /opt/signoff/sdc.tcl

# unload bus and sequencer
set compare [at_mean_arrival $compare_clock]
set_input_delay {*}$compare -max [expr {0.45 * $compare_period}] [get_ports unload_*]
set_input_delay {*}$compare -min 0.0 [get_ports unload_*]
set_output_delay {*}$compare -max [expr {0.40 * $compare_period}] [get_ports {seq_* rate_ack}]
set_output_delay {*}$compare -min 0.0 [get_ports {seq_* rate_ack}]

# axi manager and control
set fabric [at_mean_arrival clk_fab]
set fabric_inputs [get_ports -filter "direction == input" {m_axi_* ctl_*}]
set fabric_outputs [get_ports -filter "direction == output" {m_axi_* ctl_*}]
set_input_delay {*}$fabric -max 5.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 5.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# rate request and pll lock
# both are asynchronous and bounded in common.tcl. without a launching clock
# the timer counts the first stages of their synchronizers as unconstrained
set_input_delay -clock clk_osc 0.0 [get_ports {rate_sel pll_lock}]

# scan ports, chains 0 to 11 in the compare domain and 12 to 15 in the fabric domain
set compare_chains {0 1 2 3 4 5 6 7 8 9 10 11}
set compare_scan_in [get_ports [lmap chain $compare_chains {format {scan_in[%d]} $chain}]]
set compare_scan_out [get_ports [lmap chain $compare_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$compare -max [expr {0.40 * $compare_period}] $compare_scan_in
set_input_delay {*}$compare -min 0.0 $compare_scan_in
set_output_delay {*}$compare -max [expr {0.40 * $compare_period}] $compare_scan_out
set_output_delay {*}$compare -min 0.0 $compare_scan_out

set fabric_chains {12 13 14 15}
set fabric_scan_in [get_ports [lmap chain $fabric_chains {format {scan_in[%d]} $chain}]]
set fabric_scan_out [get_ports [lmap chain $fabric_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$fabric -max 4.0 $fabric_scan_in
set_input_delay {*}$fabric -min 0.0 $fabric_scan_in
set_output_delay {*}$fabric -max 4.0 $fabric_scan_out
set_output_delay {*}$fabric -min 0.0 $fabric_scan_out

# compare and fabric crossings
# the two fifos and the pulse and level synchronizers carry every path between
# the domains. each path is bound to one period of the capturing clock, which a
# fifo word meets long before its entry's flag is seen, and has no hold check,
# since the clocks have no fixed phase
set_max_delay $compare_period -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks $compare_clock]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $compare_clock] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks $compare_clock]
set_false_path -hold -from [get_clocks $compare_clock] -to [get_clocks clk_fab]

# clock switch crossings
# each side of the switch sees the other side's enable, and the oscillator side
# the pll divider, through two-flop synchronizers. the activity detector clears
# the pll enable asynchronously. each is bound to one period of the capturing clock
set_max_delay 25.0 -ignore_clock_latency -from [get_clocks clk_pll] -to [get_clocks clk_osc]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_osc] -to [get_clocks clk_pll]
set_false_path -hold -from [get_clocks clk_pll] -to [get_clocks clk_osc]
set_false_path -hold -from [get_clocks clk_osc] -to [get_clocks clk_pll]

# rate_ack is the pll enable seen through a synchronizer on the compare clock.
# the same bound holds the scan link from the switch's pll side back into the
# compare tree
set_max_delay $compare_period -ignore_clock_latency -from [get_clocks clk_pll] -to [get_clocks $compare_clock]
set_false_path -hold -from [get_clocks clk_pll] -to [get_clocks $compare_clock]

# scan paths across the rates
# one chain runs through the switch's own flops in a fixed order: compare
# tree, lockup latch, oscillator side, pll side, compare tree. here the compare
# clock follows clk_osc, so the first link is timed as one clock, and the two
# others keep the bounds of the switch crossings and of rate_ack above. no
# link runs from the compare clock to clk_pll, so that pair has no bound
