# deliberate fault: the slow mode names a register that does not exist
file mkdir $::env(FAULT_OUT)
foreach file [glob sdc/*] {
  file copy -force $file $::env(FAULT_OUT)
}
set sdc [open $::env(FAULT_OUT)/slow.sdc a]
puts $sdc "\n# false path to a register that the design lacks"
puts $sdc {set_false_path -to [get_pins fetch.no_such_register_reg/D]}
close $sdc
