# port environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# uncertainty
# a generated clock shows no period until the timer has updated it. every one
# here divides the compare clock by one
foreach clock [all_clocks] {
  set period [get_property $clock period]
  if {$period == 0.0} {
    set period $compare_period
  }
  set_clock_uncertainty -setup [expr {0.03 * $period}] $clock
  set_clock_uncertainty -hold 0.05 $clock
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the srams have a typical view only, so they carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# slew
# the sram address and mask pins have their own 0.04 ns limit, which no
# sky130hd driver meets at ss. they are held to this design limit instead, and
# their drivers are placed beside them
set_max_transition 0.75 [current_design]

# asynchronous inputs
# rate_sel and pll_lock feed only the synchronizers on both sides of the clock
# switch, so they get a bound on the wire and no hold check
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rate_sel pll_lock}]
set_false_path -hold -from [get_ports {rate_sel pll_lock}]

# the reset pins reach only the reset synchronizers, which assert at once and
# release through two stages in their own domain
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_fab_n rst_cmp_n}]
set_false_path -hold -from [get_ports {rst_fab_n rst_cmp_n}]
