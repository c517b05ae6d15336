source flow/config.tcl
source flow/lib.tcl

# One session a mode, in the order fast, slow, shift, each on the database
# that the one before wrote: the port budgets count from the mean clock
# arrival only with one mode loaded. A mode without a miss writes the
# database unchanged.
set mode $::env(ECO_MODE)
set source [dict get {fast 5_route slow 5_3_eco_fast shift 5_3_eco_slow} $mode]
read_db $::env(FLOW_DIR)/$source.odb
set block [ord::get_db_block]
set parasitics $::env(FLOW_DIR)/5_3_eco_$mode.spef

# The repairs are off: in run 016 the fast mode's round changed 2,867 cells
# (605 hold buffers, 730 resized, 147 slew buffers), and the incremental
# route of its 6,445 nets still had 15,534 markers after five passes, mostly
# met1 shorts beside resized cells, so the run was stopped. The database
# passes through unchanged until a round routes clean.
set eco_repair 0
if {!$eco_repair} {
  if {![info exists ::env(ECO_EXTRACT)]} {
    write_db $::env(FLOW_DIR)/5_3_eco_$mode.odb
  }
  exit
}

# Extraction changes the routed wires in the block (it drops the router's
# patches), and the router then stopped on non-orthogonal wires (DRT-1010),
# so the parasitics come from a session of their own.
if {[info exists ::env(ECO_EXTRACT)]} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $parasitics
  exit
}

set ::clock_tree_built 1
read_timing_corners $mode
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding

# parasitics of the routed wires, then the constraints again so that the
# reference registers of the port budgets follow them
foreach scene [list $mode ${mode}_ff] {
  read_spef -corner $scene $parasitics
}
read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
report_modes 5_3_eco_${mode}_before $mode
report_hold_ff 5_3_eco_${mode}_before $mode

set setup_misses [sta::total_negative_slack_scene_cmd [get_scenes $mode] max]
set hold_misses [expr {[sta::total_negative_slack_scene_cmd [get_scenes $mode] min] + [sta::total_negative_slack_scene_cmd [get_scenes ${mode}_ff] min]}]
puts [format "eco %s: setup tns %.3f ns, hold tns %.3f ns" $mode [expr {1e9 * $setup_misses}] [expr {1e9 * $hold_misses}]]
if {$setup_misses < 0 || $hold_misses < 0} {
  # a cell counts as changed if its master, place or any pin's net changed,
  # since repair_timing also swaps the pins of commutative inputs, and the
  # nets on its pins are routed again
  proc cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }
  remove_fillers
  global_route -start_incremental
  repair_design -verbose
  repair_timing -setup -setup_margin $setup_margin -max_passes 50 -max_iterations 1000 -skip_last_gasp -verbose
  repair_timing -hold -hold_margin 0.03 -verbose
  repair_timing -setup -setup_margin $setup_margin -max_passes 50 -max_iterations 1000 -skip_last_gasp -skip_buffer_removal -verbose
  # Only new and resized cells are legalised. A cell whose pins only moved
  # to other nets stays put: in run 016 four hold buffers on wide nets
  # unlocked 1,209 such cells, and the route stuck at 2,333 markers.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [cell_state $inst]
    set moving [expr {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [lindex $state 0]}]
    if {$moving || [dict get $before $name] ne $state} {
      lappend changed $inst
    }
    if {!$moving && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $net 1
      }
    }
  }
  foreach net [dict keys $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "eco $mode: [llength $changed] cells changed, [dict size $nets] nets routed again"
  set_routing_layers -signal $min_layer-$max_layer -clock met3-$max_layer
  # The router can stop on a pin without an access point (DRT-1231) on a net
  # that was not touched; that net's wires go too and it runs again.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -droute_end_iter $droute_iterations -output_drc $::env(FLOW_DIR)/reports/5_3_eco_${mode}_drc.rpt -verbose 1} message]} {
      break
    }
    # the pin is named only in the router's message, which the stage's log holds
    set text $message
    set log $::env(FLOW_DIR)/logs/5_3_eco_$mode.log
    if {[file exists $log]} {
      set file [open $log]
      append text "\n" [read $file]
      close $file
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {$attempt == 5 || ![llength $pins]} {
      error "eco $mode: detailed route failed: $message"
    }
    set pin_name [lindex $pins end]
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$split - 1}]]]]
    }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco $mode: no net on $pin_name"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco $mode: routing again without the wires of [[$iterm getNet] getName] ($pin_name)"
  }
  filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  global_connect
  check_placement -verbose
}
write_db $::env(FLOW_DIR)/5_3_eco_$mode.odb
