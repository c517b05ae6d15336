# deliberate fault: the fast mode holds both sides of the clock switch off, so the compare registers have no clock and their endpoints are unconstrained
file mkdir $::env(FAULT_OUT)
foreach file [glob sdc/*] {
  file copy -force $file $::env(FAULT_OUT)
}
set source [open sdc/fast.sdc]
set text [read $source]
close $source
set sdc [open $::env(FAULT_OUT)/fast.sdc w]
puts -nonewline $sdc [string map {{set_case_analysis 1 [get_pins *switch_mux.gate0/B]} {set_case_analysis 0 [get_pins *switch_mux.gate0/B]}} $text]
close $sdc
