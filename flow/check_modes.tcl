source flow/config.tcl
source flow/lib.tcl

# every mode in a session of its own and with clk_cmp generated at the
# switch, as sign-off reads them
set mode $::env(CHECK_MODE)
set clock_tree_built 1
read_db $::env(FLOW_DIR)/3_1_global.odb
read_timing $mode

# The forwarded clock port is a clock source with no data check of its own.
# Any other endpoint without a check, and any loop or clock fault, stops the
# flow.
set open_endpoints {
  clk_cmp_out
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks
set text [sta::redirect_string_end]
puts -nonewline $text
set faults {}
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "Warning: There *unconstrained endpoint*" $line] && $line ni $open_endpoints} {
    lappend faults $line
  }
}
if {[llength $faults]} {
  error "check_setup in $mode mode is not clean: [join $faults {, }]"
}
puts "check_setup in $mode mode is clean"
