create_clock -name scan_clk -period 50.0 [get_ports scan_clk]

# scan shift. test_mode puts scan_clk on every flop, the switch included, and
# bypasses the reset synchronizers. scan_en selects every flop's scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# the tester holds both resets deasserted while shifting, because a bypassed
# synchronizer passes its pin straight to the domain
set_case_analysis 1 [get_ports rst_fab_n]
set_case_analysis 1 [get_ports rst_cmp_n]

# clk_cmp_out forwards scan_clk while shifting
create_generated_clock -name clk_cmp_out -source [get_ports scan_clk] -divide_by 1 [get_ports clk_cmp_out]
set compare_period [get_property [get_clocks scan_clk] period]

source [file join [file dirname [info script]] common.tcl]
source /opt/signoff/sdc.tcl

# every port on scan_clk
# -add_delay keeps these beside the functional modes' delays when the flow reads
# all three modes into one session, which would otherwise refuse a new clock on
# a port whose delay has a reference pin
set scan [at_mean_arrival scan_clk]
set inputs [get_ports -filter "direction == input" {scan_in* unload_* m_axi_* ctl_*}]
set outputs [get_ports -filter "direction == output" {scan_out* seq_* rate_ack m_axi_* ctl_*}]
set_input_delay {*}$scan -add_delay -max 20.0 $inputs
set_input_delay {*}$scan -add_delay -min 0.0 $inputs
set_output_delay {*}$scan -add_delay -max 20.0 $outputs
set_output_delay {*}$scan -add_delay -min 0.0 $outputs

# rate request and pll lock
# both are asynchronous and bounded in common.tcl. without a launching clock
# the timer counts the first stages of their synchronizers as unconstrained
set_input_delay -clock scan_clk -add_delay 0.0 [get_ports {rate_sel pll_lock}]
