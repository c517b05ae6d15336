# deliberate test bug for the ECO's hold guard (flow/hold_guard.tcl): on a
# placed database timed in fast mode, the setup record of this mode stands
# in for the records of slow and shift mode, with one register data pin
# set to 0.05 ns of setup slack there and another to 5 ns. A delay cell is
# put before each pin, as a hold repair would. The guard must take out the
# cell before the tight pin, naming it, and keep the other.
source flow/config.tcl
source flow/lib.tcl
source flow/hold_guard.tcl
set source [expr {[info exists ::env(FAULT_IN)] ? $::env(FAULT_IN) : "build/flow/3_place.odb"}]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

read_db $source
set block [ord::get_db_block]
set ::clock_tree_built 1
read_timing_corners fast
estimate_parasitics -placement

# two register data pins with a timed arrival, each the only register
# data load of its net
set picked {}
foreach pin [get_pins -of_objects [sta::all_registers -cells] -filter "lib_pin_name==D"] {
  set arrival [pin_arrival $pin]
  if {!($arrival > -1e9 && $arrival < 1e9)} {
    continue
  }
  set net [get_nets -of_objects $pin]
  if {[llength [get_pins -of_objects $net -filter "direction==output"]] != 1} {
    continue
  }
  lappend picked [get_full_name $pin]
  if {[llength $picked] == 2} {
    break
  }
}
if {[llength $picked] != 2} {
  error "fault: two timed register data pins not found"
}
lassign $picked tight loose

set record $reports/5_3_record_slow_setup.txt
write_setup_record $record
set lines {}
set file [open $record]
foreach line [split [string trim [read $file]] \n] {
  set name [lindex $line 0]
  if {$name eq $tight} {
    set line [list $name 0.0500]
  } elseif {$name eq $loose} {
    set line [list $name 5.0000]
  }
  lappend lines $line
}
close $file
foreach mode {slow shift} {
  set file [open $reports/5_3_record_${mode}_setup.txt w]
  puts $file [join $lines \n]
  close $file
}
puts "fault: records of slow and shift mode with $tight at 0.05 ns and $loose at 5 ns"

set before [cell_names]
set cells {}
foreach pin_name $picked {
  set pin [get_pins $pin_name]
  set names [cell_names]
  insert_buffer -buffer_cell [lindex [get_lib_cells */sky130_fd_sc_hd__dlygate4sd3_1] 0] \
    -load_pins [list $pin] -buffer_name fault_hold
  set added [lmap name [dict keys [cell_names]] {expr {[dict exists $names $name] ? [continue] : $name}}]
  if {[llength $added] != 1} {
    error "fault: [llength $added] cells added before $pin_name"
  }
  lappend cells [lindex $added 0]
}
lassign $cells tight_cell loose_cell
puts "fault: $tight_cell before $tight, $loose_cell before $loose"
sta::redirect_string_begin
guard_hold_cells $before hold fast 0.1 "fault hold"
set text [sta::redirect_string_end]
puts -nonewline $text
if {[$block findInst $tight_cell] ne "NULL"} {
  error "fault: the guard kept the delay cell before $tight, 0.05 ns of setup slack in another mode"
}
if {![string match "*cells $tight_cell taken out again: $tight in slow mode 0.050 ns less *" $text]} {
  error "fault: the guard took the cell out without naming $tight"
}
if {[$block findInst $loose_cell] eq "NULL"} {
  error "fault: the guard took out the delay cell before $loose, 5 ns of setup slack in every other mode"
}
puts "the hold guard took out the cell before the tight pin and kept the other"
