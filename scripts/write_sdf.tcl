source flow/config.tcl

set corner $::env(SDF_CORNER)
set corner_libs [dict create ss $slow_lib ff $fast_lib]
if {![dict exists $corner_libs $corner]} {
  error "no cell library for corner $corner"
}
set delays $::env(SDF_DELAYS)
if {$delays ni {min max}} {
  error "SDF_DELAYS must be min or max"
}
foreach variable {SDF_DB SDF_SPEF} {
  if {![file exists $::env($variable)]} {
    error "$variable: missing $::env($variable)"
  }
}

# layout, corner views and extracted wires
# The srams have a typical view only. None of them lies on the clock path,
# which is checked below.
read_db $::env(SDF_DB)
read_liberty [dict get $corner_libs $corner]
foreach master $sram_masters {
  read_liberty $::env(KIT_DIR)/$master.lib
}

# port environment of the constraints
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

read_spef $::env(SDF_SPEF)

# every driver with a load must have its wires
# Drivers without parasitics are unused outputs, tie cells and unconnected
# input ports. One with a load would get an ideal wire, so it stops the run.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set block [ord::get_db_block]
set idle_drivers 0
set loaded_drivers {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL"} {
    set net [$iterm getNet]
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "unannotated driver $name is neither a pin nor a port"
    }
    set net [$bterm getNet]
  }
  set loads 0
  if {$net ne "NULL"} {
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
  }
  if {$loads > 0} {
    lappend loaded_drivers $name
  } else {
    incr idle_drivers
  }
}
if {[llength $loaded_drivers] > 0} {
  error "[llength $loaded_drivers] drivers with loads have no parasitics: [lrange $loaded_drivers 0 9]"
}

# cells that can reach clk_cmp_out
set clock_cells [get_fanin -to [get_ports clk_cmp_out] -flat -only_cells]
set clock_srams {}
foreach cell $clock_cells {
  if {[get_property $cell ref_name] in $sram_masters} {
    lappend clock_srams [get_full_name $cell]
  }
}
if {[llength $clock_srams] > 0} {
  error "srams on the clock path: $clock_srams"
}

write_sdf -digits 4 -no_timestamp $::env(SDF_OUT)

# timer arrivals from each rate clock to the measured nodes
# Each delay in the SDF is taken at the slowest (max) or fastest (min) slew
# that reaches its input pin, and the timer's path of the same kind is built
# from the same delays.
set nodes [dict create \
  switch_mux [get_pins clock_switch.switch_mux.merge/Y] \
  test_mux [get_pins clock_switch.cmp_test_mux.merge/Y] \
  clk_cmp_out [get_ports clk_cmp_out]]
set sources [dict create \
  clk_pll [get_pins clock_switch.switch_mux.gate0/A] \
  clk_osc [get_pins clock_switch.switch_mux.gate1/A]]

set report [open $::env(SDF_TIMER_REPORT) w]
puts $report "corner $corner, $delays delays"
puts $report "parasitics [llength $loaded_drivers] loaded drivers without wires, $idle_drivers idle"
puts $report "clock path [llength $clock_cells] cells, [llength $clock_srams] srams"
dict for {source through} $sources {
  foreach edge {rise fall} {
    set paths [find_timing_paths -unconstrained -path_delay $delays -${edge}_from [get_ports $source] \
      -through $through -${edge}_to [get_ports clk_cmp_out]]
    if {[llength $paths] != 1} {
      error "[llength $paths] paths from $source through [get_full_name $through] to clk_cmp_out"
    }
    set arrivals [dict create]
    foreach point [get_property [lindex $paths 0] points] {
      dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    set start [dict get $arrivals $source]
    dict for {node object} $nodes {
      set name [get_full_name $object]
      if {![dict exists $arrivals $name]} {
        error "the path from $source does not pass $name"
      }
      puts $report [format "timer %s %s %s %.4f" $source $node $edge [expr {[dict get $arrivals $name] - $start}]]
    }
  }
}
close $report
