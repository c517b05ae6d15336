# The ECO's hold guard (sourced by flow/eco.tcl): setup records of each
# mode and the check of the cells that a session adds for hold against the
# other modes' records. CI's check-hold-guard-fault runs it on a placed
# database (tests/faults/hold_guard.tcl).

# Hold cells and the setup of the other modes. A session times one mode,
# so a cell that it adds for hold can slow paths that another mode times
# for setup: in run 064 the shift sessions' three cells after
# program_fifo.write_toggle[10] (1.74 ns at ss) took fast- and slow-mode
# setup to -1.160 ns. Every repair session therefore writes the setup
# slack at ss of each input pin in its mode (write_setup_record), two
# record sessions write those of slow and shift mode on the routed block
# before the first fast session, and each cell that a session adds for
# hold is checked against the newest record of every other mode
# (guard_hold_cells): where the cell's delay at ss would leave a pin
# behind it under the phase's setup margin in another mode, or under the
# slack it had there if that was less, the cell goes again and its hold
# miss is left for the report.
set record_order {record_slow record_shift hold_fast hold_slow hold_shift close_fast close_slow close_shift
  size_fast size_slow size_shift touch_fast touch_slow touch_shift}
proc write_setup_record {file_name} {
  set file [open $file_name w]
  set count 0
  foreach pin [get_pins -of_objects [get_cells *]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      error "eco: setup slack of [get_full_name $pin] not read: $slack"
    }
    # an untimed pin reads INF, and is written so
    puts $file [list [get_full_name $pin] [expr {$slack < 1e9 ? [format %.4f $slack] : "Inf"}]]
    incr count
  }
  close $file
  puts "eco: setup slacks of $count input pins written to $file_name"
}
# the newest record of each other mode before this session, as a dict of
# mode to a dict of pin to slack
proc other_setup_records {phase mode} {
  global record_order
  set flow_dir $::env(FLOW_DIR)
  set here [lsearch -exact $record_order ${phase}_$mode]
  if {$here < 0} {
    error "eco: no place for ${phase}_$mode among the setup records"
  }
  set records {}
  foreach other {fast slow shift} {
    if {$other eq $mode} {
      continue
    }
    set stage ""
    foreach candidate [lrange $record_order 0 [expr {$here - 1}]] {
      if {[string match *_$other $candidate]} {
        set stage $candidate
      }
    }
    set file_name $flow_dir/reports/5_3_${stage}_setup.txt
    if {$stage eq "" || ![file exists $file_name]} {
      error "eco: no setup record of $other mode before ${phase}_$mode ($file_name)"
    }
    set slacks {}
    set file [open $file_name]
    foreach line [split [string trim [read $file]] \n] {
      if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
        error "eco: line of $file_name not read: $line"
      }
      dict set slacks {*}$line
    }
    close $file
    if {![dict size $slacks]} {
      error "eco: $file_name holds no slack"
    }
    dict set records $other $slacks
    puts "eco: setup record of $other mode from $stage, [dict size $slacks] pins"
  }
  return $records
}
proc pin_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
proc cell_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}
# a cell with one signal input A and one output X
proc buffer_like {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName]
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs [[$iterm getMTerm] getName]
    }
  }
  return [expr {$inputs eq "A" && $outputs eq "X"}]
}
proc timer_pin {iterm} {
  return [sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}
# takes a buffer out by the database: its loads go back to its input net
proc undo_buffer {inst} {
  set out_net [[$inst findITerm X] getNet]
  set in_net [[$inst findITerm A] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}
# the cells added since the names in before that are buffers; each chain
# of them, from a head whose input net no added cell drives, is followed
# through buffers to the first pins that a record holds, in every other
# mode, and goes again where one of them would be left under its floor
proc guard_hold_cells {before phase mode margin what} {
  set block [ord::get_db_block]
  set records [other_setup_records $phase $mode]
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [buffer_like $inst]} {
      dict set added [$inst getName] $inst
    }
  }
  set removed 0
  set kept 0
  set gone {}
  dict for {name inst} $added {
    if {[dict exists $gone $name]} {
      continue
    }
    set in_net [[$inst findITerm A] getNet]
    set head 1
    foreach iterm [$in_net getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $added [[$iterm getInst] getName]]} {
        set head 0
      }
    }
    if {!$head} {
      continue
    }
    set start [pin_arrival [timer_pin [$inst findITerm A]]]
    set chain {}
    set verdict ""
    dict for {other slacks} $records {
      set queue [list $inst]
      set seen {}
      while {[llength $queue]} {
        set queue [lassign $queue cell]
        if {[dict exists $seen [$cell getName]]} {
          continue
        }
        dict set seen [$cell getName] 1
        if {[dict exists $added [$cell getName]]} {
          dict set chain [$cell getName] $cell
        }
        foreach iterm [[[$cell findITerm X] getNet] getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set pin [timer_pin $iterm]
          set pin_name [get_full_name $pin]
          if {[dict exists $slacks $pin_name]} {
            set slack [dict get $slacks $pin_name]
            set arrival [pin_arrival $pin]
            set floor [expr {min($margin, $slack)}]
            if {!($arrival > -1e9 && $arrival < 1e9 && $start > -1e9 && $start < 1e9)} {
              if {$verdict eq ""} {
                set verdict "no arrival at ss read at $pin_name or the chain's input"
              }
              continue
            }
            set delay [expr {$arrival - $start}]
            if {$slack - $delay < $floor && $verdict eq ""} {
              set verdict [format "%s in %s mode %.3f ns less %.3f ns of delay, under %.3f ns" $pin_name $other $slack $delay $floor]
            }
          } elseif {[buffer_like [$iterm getInst]]} {
            lappend queue [$iterm getInst]
          } elseif {$verdict eq ""} {
            set verdict "$pin_name has no setup record in $other mode"
          }
        }
      }
    }
    if {$verdict eq ""} {
      incr kept [dict size $chain]
      continue
    }
    puts "eco: $what cells [dict keys $chain] taken out again: $verdict"
    dict for {cell_name cell} $chain {
      undo_buffer $cell
      dict set gone $cell_name 1
      incr removed
    }
  }
  puts "eco: $what, $kept added cells keep the other modes' setup, $removed taken out again"
}
