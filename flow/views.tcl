source flow/config.tcl
source flow/extract.tcl

set view $::env(VIEW)
set views $::env(FLOW_DIR)/views
set sram_libs [lmap master $sram_masters {string cat $::env(KIT_DIR)/ $master .lib}]
set corner_libs [dict create ss $slow_lib tt $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib ff $fast_lib]
file mkdir $views
read_db $::env(FLOW_DIR)/6_final.odb

# abstract
# The writer obstructs every layer that the block uses over the whole block,
# the keep-out included. The obstructions stay on li1, which every cell uses,
# and on met1 to met4. The wells need none, and met5 is left to the supply
# pins, so that the chip can route over the block between its straps.
if {$view eq "abstract"} {
  set written $views/$design.lef
  write_abstract_lef -bloat_occupied_layers $written.raw
  set file [open $written.raw]
  set lines [split [read $file] \n]
  close $file

  set kept {}
  set in_obstruction 0
  set keep_layer 1
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set keep_layer 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set keep_layer [expr {$layer in {li1 met1 met2 met3 met4}}]
    }
    if {$keep_layer} {
      lappend kept $line
    }
  }
  set file [open $written w]
  puts -nonewline $file [join $kept \n]
  close $file
  file delete $written.raw
  exit
}

# parasitics, one corner a session
if {$view eq "spef"} {
  set corner $::env(VIEW_CORNER)
  set rules [dict get {ss max tt nom ff min} $corner]

  # The platform's set_layer_rc in the flow changed the via resistances in the
  # database. The kit's own values in its technology LEF are put back, since
  # the sign-off extraction uses those.
  foreach {layer ohms} [cut_resistances] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }

  set written $views/${design}_$corner.spef
  file delete $written
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $written

  # OpenRCX only warns when it finds no wire, and then writes no SPEF
  set routed_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr routed_nets
    }
  }
  set spef_nets 0
  if {[file exists $written]} {
    set file [open $written]
    while {[gets $file line] >= 0} {
      if {[string match {\*D_NET *} $line]} {
        incr spef_nets
      }
    }
    close $file
  }
  if {$spef_nets == 0 || $spef_nets != $routed_nets} {
    file delete $written
    error "extraction at $corner gave $spef_nets nets for $routed_nets routed nets"
  }
  puts "SPEF at $corner: $spef_nets nets"
  exit
}

# constraints after the tree
# One mode a session with the slow corner's parasitics read first, as the
# sign-off command does, so that the port budgets take the same reference
# registers. The written file names every clock, delay and exception on leaf
# pins and ports and needs no project file.
if {$view eq "sdc"} {
  set mode $::env(VIEW_MODE)
  foreach lib [concat [dict get $corner_libs ss] $sram_libs] {
    read_liberty $lib
  }
  read_spef $views/${design}_ss.spef
  set ::clock_tree_built 1

  # Each exception is recorded with the comment nearest above its call in the
  # constraint files. write_sdc merges and splits exceptions, so a written one
  # takes the comments of every recorded call that shares its command, flags
  # and values and at least one object in each of its object lists.
  set exception_commands {set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path
    set_disable_timing set_clock_groups create_generated_clock}
  set valued_options {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through
    -name -source -master_clock -divide_by -multiply_by -duty_cycle -edges -edge_shift -group -comment -clock}
  set sdc_dir [file normalize $::env(SDC_DIR)]
  set recorded {}

  proc comment_above {path line_number} {
    global sdc_lines
    if {![info exists sdc_lines($path)]} {
      set file [open $path]
      set sdc_lines($path) [split [read $file] \n]
      close $file
    }
    set comment {}
    for {set index [expr {$line_number - 2}]} {$index >= 0} {incr index -1} {
      set text [string trim [lindex $sdc_lines($path) $index]]
      if {$text eq ""} {
        break
      }
      if {[string index $text 0] eq "#"} {
        set comment [linsert $comment 0 $text]
      } elseif {[llength $comment]} {
        break
      }
    }
    return $comment
  }

  # flags, options and positional arguments, each value as a list of names
  proc split_arguments {arguments} {
    global valued_options
    set flags {}
    set options {}
    set positions {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      if {$word in $valued_options} {
        incr index
        dict lappend options $word {*}[object_names [lindex $arguments $index]]
      } elseif {[regexp {^-[a-z_]+$} $word]} {
        lappend flags $word
      } else {
        lappend positions [object_names $word]
      }
    }
    return [list [lsort $flags] $options $positions]
  }

  proc object_names {value} {
    set names {}
    foreach item $value {
      if {[sta::is_object $item]} {
        lappend names [get_full_name $item]
      } elseif {[string is double -strict $item]} {
        lappend names [format %.6g $item]
      } else {
        lappend names $item
      }
    }
    return $names
  }

  proc common_items {items others} {
    set common {}
    foreach item $items {
      if {$item in $others} {
        lappend common $item
      }
    }
    return $common
  }

  proc record_exception {command arguments} {
    global recorded sdc_dir
    for {set level [info frame]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[dict get $frame type] eq "source" && [string match $sdc_dir/* [file normalize [dict get $frame file]]]} {
        set comment [comment_above [file normalize [dict get $frame file]] [dict get $frame line]]
        lappend recorded [list $command [split_arguments $arguments] $comment]
        return
      }
    }
  }

  foreach command $exception_commands {
    rename ::sta::$command ::sta::unrecorded_$command
    proc ::sta::$command {args} [format {
      ::record_exception %1$s $args
      uplevel 1 [linsert $args 0 ::sta::unrecorded_%1$s]
    } $command]
    namespace eval :: [list namespace import -force ::sta::$command]
  }

  # read_sdc evaluates the file a command at a time and so hides the line of
  # each call, which the plain source keeps
  sta::redirect_string_begin
  set failed [catch {uplevel #0 [list source $::env(SDC_DIR)/$mode.sdc]} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed || [regexp {not found|no valid objects} $text]} {
    error "$mode.sdc: $message"
  }
  set written $views/${design}_$mode.sdc
  write_sdc -no_timestamp -digits 4 $written.body

  # the written exceptions are read back with names for objects
  set reader [interp create]
  foreach kind {ports pins clocks cells nets lib_cells lib_pins} {
    $reader eval [list proc get_$kind {args} {return [lindex $args end]}]
  }
  set file [open $written.body]
  set body [split [read $file] \n]
  close $file
  set commands {}
  set command ""
  foreach line $body {
    append command $line \n
    if {[string index $line end] ne "\\"} {
      lappend commands [string trimright $command \n]
      set command ""
    }
  }

  # write_sdc names no units, so they are stated for the reader, whose timer
  # warns when its own differ
  if {abs([sta::unit_scale time] / 1e-9 - 1.0) > 1e-6 || abs([sta::unit_scale capacitance] / 1e-12 - 1.0) > 1e-6} {
    error "the session's units are not ns and pF"
  }
  set out [open $written w]
  puts $out "# written by flow/views.tcl with write_sdc from $::env(SDC_DIR)/$mode.sdc on the routed block, each exception"
  puts $out "# with the comment that it has in the constraint files"
  puts $out "set_units -time ns -capacitance pF"
  set unexplained {}
  foreach command $commands {
    if {[string index $command 0] eq "#" || [string trim $command] eq ""} {
      continue
    }
    set name [lindex [split $command] 0]
    if {$name ni $exception_commands} {
      puts $out $command
      continue
    }

    set arguments [$reader eval "list [string map {\\\n { }} [string range $command [string length $name] end]]"]
    lassign [split_arguments $arguments] flags options positions
    set reasons {}
    set covered {}
    set silent 0
    foreach call $recorded {
      lassign $call call_name call_parts comment
      lassign $call_parts call_flags call_options call_positions
      if {$call_name ne $name || $call_flags ne $flags || [lsort [dict keys $call_options]] ne [lsort [dict keys $options]]
          || [llength $call_positions] != [llength $positions]} {
        continue
      }
      set shared {}
      dict for {key items} $options {
        dict set shared $key [common_items $items [dict get $call_options $key]]
      }
      set index 0
      foreach position $positions call_position $call_positions {
        dict set shared [incr index] [common_items $position $call_position]
      }
      if {{} in [dict values $shared]} {
        continue
      }
      dict for {key items} $shared {
        dict lappend covered $key {*}$items
      }
      if {![llength $comment]} {
        set silent 1
      } elseif {$comment ni $reasons} {
        lappend reasons $comment
      }
    }

    set needed $options
    set index 0
    foreach position $positions {
      dict set needed [incr index] $position
    }
    set whole 1
    dict for {key items} $needed {
      if {![dict exists $covered $key] || [lsort -unique [dict get $covered $key]] ne [lsort -unique $items]} {
        set whole 0
      }
    }
    if {!$whole || $silent || ![llength $reasons]} {
      lappend unexplained [string map {\\\n " "} $command]
    }
    foreach comment $reasons {
      puts $out [join $comment \n]
    }
    puts $out $command
  }
  close $out
  interp delete $reader
  file delete $written.body
  if {[llength $unexplained]} {
    file delete $written
    error "[llength $unexplained] exceptions have no reason in $::env(SDC_DIR): [join $unexplained {; }]"
  }
  puts "$written: [llength $recorded] exception calls recorded"
  exit
}

# timing models
# One mode and one corner a session. With several corners loaded the fast
# model took the slow clock-to-output, and write_timing_model -scene gave
# every mode the arcs of the last mode read.
# The model relates arcs only to clocks defined on ports, so the constraints
# are read in their form from before the tree, in which clk_pll or clk_osc
# reaches the compare registers through the switch, and every clock is then
# propagated through the built tree. set_driving_cell is left out while they
# are read, since the model would count the port's driver into every arc
# from that port, the clock ports included.
if {$view eq "liberty"} {
  set mode $::env(VIEW_MODE)
  set corner $::env(VIEW_CORNER)
  foreach lib [concat [dict get $corner_libs $corner] $sram_libs] {
    read_liberty $lib
  }
  set ::clock_tree_built 0
  rename set_driving_cell kept_set_driving_cell
  proc set_driving_cell {args} {}
  sta::redirect_string_begin
  set failed [catch {read_sdc $::env(SDC_DIR)/$mode.sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed || [regexp {not found|no valid objects} $text]} {
    error "$mode.sdc: $message"
  }
  rename set_driving_cell {}
  rename kept_set_driving_cell set_driving_cell

  # The forwarded clock is created on the clk_cmp_out port itself, which the
  # model takes for a clock input of its own. Without it the port keeps the
  # source clock, and the model gives a clock-to-output arc from the clock port.
  delete_generated_clock [get_clocks clk_cmp_out]
  set_propagated_clock [all_clocks]
  read_spef $views/${design}_$corner.spef

  # write_timing_model sets the derates of the sdc aside, so the model holds
  # nominal delays and the chip applies its own
  set model $views/${design}_${mode}_$corner.lib
  write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $model.raw

  # The clk_cmp_out arcs come with tables for both output transitions, but the
  # forwarded clock rises only on the rising edge and falls only on the falling
  # one. The other two tables hold no path (one of them about minus half a
  # period) and are taken out, so that the chip reads no early arrival from them.
  set file [open $model.raw]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set depth 0
  set pin_depth -1
  set skip_depth -1
  set type ""
  foreach line $lines {
    set change [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$skip_depth >= 0} {
      incr depth $change
      if {$depth <= $skip_depth} {
        set skip_depth -1
      }
      continue
    }
    if {[regexp {^\s*pin\("clk_cmp_out"\)} $line]} {
      set pin_depth $depth
    }
    if {$pin_depth >= 0} {
      if {[regexp {^\s*timing\(\)} $line]} {
        set type ""
      }
      regexp {timing_type\s*:\s*(\w+)} $line -> type
      if {($type eq "rising_edge" && [regexp {^\s*(cell_fall|fall_transition)\(} $line])
          || ($type eq "falling_edge" && [regexp {^\s*(cell_rise|rise_transition)\(} $line])} {
        set skip_depth $depth
        incr depth $change
        if {$depth <= $skip_depth} {
          set skip_depth -1
        }
        continue
      }
    }
    lappend kept $line
    incr depth $change
    if {$pin_depth >= 0 && $depth <= $pin_depth} {
      set pin_depth -1
    }
  }
  set file [open $model w]
  puts -nonewline $file [join $kept \n]
  close $file
  file delete $model.raw
  exit
}

error "VIEW is $view, not abstract, spef, sdc or liberty"
