source flow/config.tcl

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$flow_dir/views"}]
set signoff_out [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "build/signoff/$design"}]
set check_dir [expr {[info exists ::env(VIEWS_CHECK_DIR)] ? $::env(VIEWS_CHECK_DIR) : "build/checks/views"}]
set mode $::env(MODEL_MODE)
set report_path [expr {[info exists ::env(MODEL_REPORT)] ? $::env(MODEL_REPORT) : "$check_dir/model_$mode.txt"}]
set database $flow_dir/6_final.odb
set model $views/${design}_${mode}_ss.lib
set constraints $views/${design}_$mode.sdc
regexp {__([^_]+_[^_]+_[^_.]+)\.lib$} $slow_lib -> signoff_corner
set facts $signoff_out/timing/$mode/$signoff_corner/sta.tsv
set summary $signoff_out/report.json
set failures 0

file mkdir $check_dir [file dirname $report_path]
set report [open $report_path w]

proc line {text} {
  global report
  puts $report $text
  flush $report
}

proc judge {ok text} {
  global failures
  if {$ok} {
    line "pass  $text"
  } else {
    line "FAIL  $text"
    incr failures
  }
}

proc finish {} {
  global failures report mode
  if {$failures} {
    line "\nverdict: $mode model failed ($failures)"
    close $report
    exit 1
  }
  line "\nverdict: $mode model passed"
  close $report
  exit 0
}

line "The $mode model at ss ($model) is timed alone, with the ports of $constraints."
line "Its port slacks are held to those that sign-off found on the routed block ($facts)."
line ""

set missing {}
foreach path [list $database $model $constraints $facts $summary] {
  if {![file exists $path]} {
    lappend missing $path
  }
}
judge [expr {![llength $missing]}] "inputs present[expr {[llength $missing] ? ", missing [join $missing]" : ""}]"
if {[llength $missing]} {
  finish
}

# same layout
set file [open $summary]
set text [read $file]
close $file
set signoff_hash ""
regexp {"[^"]*6_final\.odb":\s*"([0-9a-f]{64})"} $text -> signoff_hash
set layout_hash [lindex [exec sha256sum $database] 0]
judge [expr {$signoff_hash eq $layout_hash}] "sign-off ran on $database (its hash [string range $signoff_hash 0 11], the layout's [string range $layout_hash 0 11])"
if {$signoff_hash ne $layout_hash} {
  finish
}

# model in a wrapper of its own ports
read_liberty $slow_lib
read_liberty $model
set cell [sta::find_liberty_cell $design]
set names {}
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} {
    continue
  }
  if {[$port is_bus]} {
    regsub {\[.*} [$port bus_name] {} name
    set members [$port member_iterator]
    set indices {}
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [[$members next] name] -> index
      lappend indices $index
    }
    $members finish
    set range "\[[lindex $indices 0]:[lindex $indices end]\] "
  } else {
    set name [$port name]
    set range ""
  }
  lappend names $name
  lappend declarations "  [sta::liberty_port_direction $port] $range$name;"
  lappend connections ".$name\($name\)"
}
$ports finish
set wrapper $check_dir/wrapper_$mode.v
set file [open $wrapper w]
puts $file "module ${design}_model ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  $design block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design ${design}_model

# sign-off facts
# Each slack row names the check, whether its end is a port, the slack in ns,
# the end and the start of the worst path to that end.
set file [open $facts]
set reference_latency [dict create]
set reference_register [dict create]
set signoff_slack [dict create]
set port_ends [dict create]
set unread 0
while {[gets $file text] >= 0} {
  set fields [split $text \t]
  switch -- [lindex $fields 0] {
    reference {
      lassign $fields - clock pin latency
      dict set reference_latency $clock $latency
      dict set reference_register $clock $pin
    }
    slack {
      lassign $fields - side role end_is_port slack end start
      if {![string is double -strict $slack] || $side ni {max min}} {
        incr unread
        continue
      }
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      if {$end_is_port eq "1" && $role eq "output $check"} {
        set key [list $end $check]
      } elseif {$role eq $check && [string first / $start] < 0} {
        set key [list $start $check]
        dict set port_ends $start $check $end 1
      } else {
        continue
      }
      if {![dict exists $signoff_slack $key] || $slack < [dict get $signoff_slack $key]} {
        dict set signoff_slack $key $slack
      }
    }
  }
}
close $file
judge [expr {!$unread && [dict size $signoff_slack]}] "sign-off's slack rows read ([dict size $signoff_slack] port checks, $unread rows not read)"
judge [expr {[dict size $reference_latency] > 0}] "sign-off's reference latencies read: [join [lmap {clock latency} $reference_latency {format "%s %.3f ns" $clock $latency}] {, }]"

# port constraints
# The handed-off constraints are read with names for objects. A generated
# clock on an inner pin is timed as its master at the model's clock port, and
# a delay counted from a reference register gets that register's latency,
# which the model does not see.
set reader [interp create]
foreach kind {ports pins clocks lib_cells} {
  $reader eval [list proc get_$kind {args} {return [lindex $args end]}]
}
$reader eval {
  set kept {}
  foreach command {set_units create_clock create_generated_clock set_clock_uncertainty set_driving_cell set_load
      set_input_delay set_output_delay} {
    proc $command {args} "lappend ::kept \[list $command \$args\]"
  }
  proc unknown {args} {}
}
set file [open $constraints]
$reader eval [read $file]
close $file
set kept [$reader eval {set kept}]
interp delete $reader

proc option {arguments name} {
  set index [lsearch -exact $arguments $name]
  return [expr {$index < 0 ? "" : [lindex $arguments $index+1]}]
}

set masters [dict create]
set uncertainty [dict create]
set port_clocks [dict create]
foreach entry $kept {
  lassign $entry command arguments
  switch -- $command {
    create_clock {
      dict set port_clocks [lindex $arguments end] [option $arguments -name]
    }
    create_generated_clock {
      set master [option $arguments -master_clock]
      if {$master eq "" && [dict exists $port_clocks [option $arguments -source]]} {
        set master [dict get $port_clocks [option $arguments -source]]
      }
      dict set masters [option $arguments -name] $master
    }
    set_clock_uncertainty {
      dict set uncertainty [list [lindex $arguments end] [lindex $arguments 0]] [lindex $arguments 1]
    }
  }
}

set synchronous {}
set unlisted {}
set port_latency [dict create]
set other_registers [dict create]
set unmeasured [dict create]
set mapped [dict create]
foreach entry $kept {
  lassign $entry command arguments
  switch -- $command {
    set_units {
      set_units {*}$arguments
    }
    set_driving_cell - set_load {
      $command {*}[lrange $arguments 0 end-1] [get_ports [lindex $arguments end]]
    }
    create_clock {
      create_clock -name [option $arguments -name] -period [option $arguments -period] [get_ports [lindex $arguments end]]
    }
    set_clock_uncertainty {
      set clock [lindex $arguments end]
      if {![dict exists $masters $clock]} {
        set_clock_uncertainty {*}[lrange $arguments 0 end-1] [get_clocks $clock]
      }
    }
    set_input_delay - set_output_delay {
      set value [lindex $arguments 0]
      set clock [option $arguments -clock]
      set reference [option $arguments -reference_pin]
      set ports [lindex $arguments end]
      set flags [lmap word [lrange $arguments 1 end-1] {expr {$word in {-min -max -rise -fall -add_delay -clock_fall} ? $word : [continue]}}]
      if {$reference eq ""} {
        lappend unlisted {*}$ports
        continue
      }
      if {![dict exists $reference_latency $clock]} {
        dict set unmeasured $clock 1
        continue
      }
      set latency [dict get $reference_latency $clock]
      if {[dict get $reference_register $clock] ne $reference} {
        dict set other_registers $clock $reference
      }
      set value [expr {$command eq "set_input_delay" ? $value + $latency : $value - $latency}]
      while {[dict exists $masters $clock]} {
        dict set mapped $clock [dict get $masters $clock]
        set clock [dict get $masters $clock]
      }
      $command $value -clock [get_clocks $clock] {*}$flags [get_ports $ports]
      foreach port $ports {
        dict set port_latency $port $latency
      }
      lappend synchronous {*}$ports
    }
  }
}
set_propagated_clock [all_clocks]

# a generated clock is timed with its master's uncertainty
set differing {}
dict for {clock master} $mapped {
  foreach check {-setup -hold} {
    set own [expr {[dict exists $uncertainty [list $clock $check]] ? [dict get $uncertainty [list $clock $check]] : "none"}]
    set other [expr {[dict exists $uncertainty [list $master $check]] ? [dict get $uncertainty [list $master $check]] : "none"}]
    if {$own ne $other} {
      lappend differing "$clock $check $own, $master $other"
    }
  }
}
judge [expr {![llength $differing]}] "generated clocks have their masters' uncertainty[expr {[llength $differing] ? ", not [join $differing {; }]" : ""}]"
judge [expr {![dict size $unmeasured]}] "sign-off gives the reference latency of every clock with port delays[expr {[dict size $unmeasured] ? ", not of [join [dict keys $unmeasured] {, }]" : ""}]"
judge [expr {![dict size $other_registers]}] "the handed-off constraints count from sign-off's reference registers[expr {[dict size $other_registers] ? ", not [join [dict values $other_registers] {, }]" : ""}]"
set synchronous [lsort -unique $synchronous]
set unlisted [lsort -unique $unlisted]
line "ports timed against a reference register: [llength $synchronous]"
line "ports with a delay but no reference register, not compared: [join $unlisted {, }]"

# longest insertion that the model states for each clock port
set file [open $model]
set pin ""
set type ""
set insertion [dict create]
while {[gets $file text] >= 0} {
  regexp {^\s*pin\("([^"]+)"\)} $text -> pin
  if {[regexp {^\s*timing\(\)} $text]} {
    set type ""
  }
  regexp {timing_type\s*:\s*(\w+)} $text -> type
  if {$type eq "max_clock_tree_path" && [regexp {^\s*(?:values\(\s*)?"([-0-9.,eE+ ]+)"} $text -> numbers]} {
    foreach number [split $numbers ", "] {
      if {$number ne "" && (![dict exists $insertion $pin] || $number > [dict get $insertion $pin])} {
        dict set insertion $pin $number
      }
    }
  }
}
close $file
line "longest insertion in the model: [join [lmap {pin value} $insertion {format "%s %.3f ns" $pin $value}] {, }]"

# tolerance
# The model holds nominal delays and sign-off derates every cell and net by
# 5%. Its slack on a port check therefore lies below the model's by at most 5%
# of the reference register's latency, the path inside the block and the port
# register's latency together. On output checks the timer hands back
# common-path pessimism between the two registers, so there sign-off may also
# lie above the model, by up to the reference side's 5%. Input checks get no
# such credit. The sum is bounded from the model: for an output by the
# reference latency and the clock-to-output, for an input by the reference
# latency, the setup arc (or minus the hold arc) and twice the clock's longest
# insertion. The allowance is mostly the first clock buffer's response to the
# port driver's edge, which the model's scalar arcs leave out (0.09 ns on
# scan_clk at ss in run 015).
set allowance 0.100

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

# worst path of a port check in the model: slack, arc, arrival after the
# launching edge and the capturing clock's port
proc model_check {port check} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set input [expr {[get_property [get_ports $port] direction] eq "input"}]
  set from_or_to [expr {$input ? "-from" : "-to"}]
  set worst {}
  foreach end [find_timing_paths $from_or_to [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [ns [$end slack]]
    if {[llength $worst] && $slack >= [dict get $worst slack]} {
      continue
    }
    set clock [get_property $end endpoint_clock]
    set capture [get_full_name [lindex [get_property $clock sources] 0]]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$end path] tag] -> launch_clock launch_edge]} {
      error "cannot read the launching edge of $port $check from '[[$end path] tag]'"
    }
    set edge_time [expr {$launch_edge eq "^" ? 0.0 : [get_property [get_clocks $launch_clock] period] / 2.0}]
    set worst [dict create slack $slack arc [ns [$end margin]] arrival [expr {[ns [$end data_arrival_time]] - $edge_time}] \
      capture $capture input $input]
  }
  return $worst
}

# Sign-off keeps one path for each end, so an input's row for one check
# misses the ends whose worst path of that check starts elsewhere. Where the
# other check's rows show the input reaching such an end, sign-off's figure
# only bounds the input's worst slack from above, and the model is held to
# the upper edge of its window alone (ctl_start setup in run 016: sign-off's
# row ends at control.start_request_reg, 3.227 ns, while its worst path ends
# at control.fetch_line[27]_reg, 1.63 ns on the routed block).
proc bound_only {port check} {
  global port_ends
  set other [expr {$check eq "setup" ? "hold" : "setup"}]
  if {![dict exists $port_ends $port $other]} {
    return 0
  }
  foreach end [dict keys [dict get $port_ends $port $other]] {
    if {![dict exists $port_ends $port $check $end]} {
      return 1
    }
  }
  return 0
}

set compared 0
set bounded {}
set absent {}
set outside {}
set worst_difference ""
set nearest_edge ""
set rows {}
foreach port $synchronous {
  foreach check {setup hold} {
    set found [model_check $port $check]
    set key [list $port $check]
    set signoff_value [expr {[dict exists $signoff_slack $key] ? [dict get $signoff_slack $key] : ""}]
    if {$signoff_value eq ""} {
      lappend absent "$port $check"
      lappend rows [format "%-26s %-6s %9s %9s" $port $check [expr {[llength $found] ? [format %.3f [dict get $found slack]] : "-"}] -]
      continue
    }
    if {![llength $found]} {
      lappend outside [format "%s %s has no path in the model, sign-off gives %.3f ns" $port $check $signoff_value]
      lappend rows [format "%-26s %-6s %9s %9.3f  FAIL" $port $check - $signoff_value]
      continue
    }
    incr compared

    set model_value [dict get $found slack]
    set latency [dict get $port_latency $port]
    set credit 0.0
    if {![dict get $found input]} {
      set derated [expr {$latency + [dict get $found arrival]}]
      set credit $latency
    } elseif {![dict exists $insertion [dict get $found capture]]} {
      lappend outside "$port $check: the model states no insertion for [dict get $found capture]"
      continue
    } elseif {$check eq "setup"} {
      set derated [expr {$latency + [dict get $found arc] + 2.0 * [dict get $insertion [dict get $found capture]]}]
    } else {
      set derated [expr {$latency - [dict get $found arc] + 2.0 * [dict get $insertion [dict get $found capture]]}]
    }
    set low [expr {-$ocv_derate * $credit - $allowance}]
    set high [expr {$ocv_derate * $derated + $allowance}]
    if {[dict get $found input] && [bound_only $port $check]} {
      set low -inf
      lappend bounded "$port $check"
    }

    set difference [expr {$model_value - $signoff_value}]
    set verdict ""
    if {$difference < $low || $difference > $high} {
      set verdict "  FAIL"
      lappend outside [format "%s %s: model %.3f ns, sign-off %.3f ns, difference %+.3f ns outside %+.3f to %+.3f ns" \
        $port $check $model_value $signoff_value $difference $low $high]
    }
    if {$worst_difference eq "" || abs($difference) > abs([lindex $worst_difference 0])} {
      set worst_difference [list $difference $port $check]
    }
    set room [expr {min($difference - $low, $high - $difference)}]
    if {$nearest_edge eq "" || $room < [lindex $nearest_edge 0]} {
      set nearest_edge [list $room $port $check $difference $low $high]
    }
    lappend rows [format "%-26s %-6s %9.3f %9.3f %+9.3f %+7.3f %+7.3f%s" $port $check $model_value $signoff_value $difference $low $high $verdict]
  }
}

judge [expr {$compared > 0}] "$compared port checks compared"
judge [expr {![llength $outside]}] "model minus sign-off within its window for each[expr {[llength $outside] ? ", [llength $outside] outside" : ""}]"
foreach text $outside {
  line "        $text"
}
if {$worst_difference ne ""} {
  line [format "largest difference %+.3f ns, %s %s" {*}$worst_difference]
  line [format "nearest to its window's edge %s %s, %+.3f ns in %+.3f to %+.3f ns" {*}[lrange $nearest_edge 1 end]]
}
line "[llength $absent] port checks have no sign-off figure, since sign-off keeps one path for each end: [join $absent {, }]"
line "[llength $bounded] port checks are held to the upper edge alone, since sign-off's rows show the input reaching ends that its figure leaves out: [join $bounded {, }]"

line "\n[format "%-26s %-6s %9s %9s %9s %7s %7s" port check model sign-off difference low high]"
foreach row $rows {
  line $row
}
finish
