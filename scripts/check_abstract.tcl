source flow/config.tcl

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$flow_dir/6_final.odb"}]
set abstract [expr {[info exists ::env(VIEWS_LEF)] ? $::env(VIEWS_LEF) : "$flow_dir/views/$design.lef"}]
set check_dir [expr {[info exists ::env(VIEWS_CHECK_DIR)] ? $::env(VIEWS_CHECK_DIR) : "build/checks/views"}]
set report_path [expr {[info exists ::env(ABSTRACT_REPORT)] ? $::env(ABSTRACT_REPORT) : "$check_dir/abstract.txt"}]
set layout_def $check_dir/layout.def
set obstructed_layers {li1 met1 met2 met3 met4}
set supply_layers {met5}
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
  global failures report
  if {$failures} {
    line "\nverdict: abstract failed ($failures)"
    close $report
    exit 1
  }
  line "\nverdict: abstract passed"
  close $report
  exit 0
}

# edges that a rectangle {x1 y1 x2 y2} touches, in database units
proc sides {rect width height} {
  lassign $rect x1 y1 x2 y2
  set touched {}
  if {$y2 == $height} {
    lappend touched north
  }
  if {$x2 == $width} {
    lappend touched east
  }
  if {$y1 == 0} {
    lappend touched south
  }
  if {$x1 == 0} {
    lappend touched west
  }
  return $touched
}

proc pin_sides {shapes width height} {
  set touched {}
  foreach shape $shapes {
    lappend touched {*}[sides [lrange $shape 1 end] $width $height]
  }
  set touched [lsort -unique $touched]
  return [expr {[llength $touched] ? $touched : "none"}]
}

line "The abstract $abstract is held to the layout of $database, written as $layout_def."
line "Both must give the same outline, the same pins with the same direction, use, layers and shapes, and each pin"
line "on the same edges. The abstract must obstruct [join $obstructed_layers {, }] over the whole block and nothing else,"
line "and carry the supply pins on [join $supply_layers {, }] only.\n"

set missing {}
foreach path [list $database $abstract] {
  if {![file exists $path]} {
    lappend missing $path
  }
}
judge [expr {![llength $missing]}] "inputs present[expr {[llength $missing] ? ", missing [join $missing]" : ""}]"
if {[llength $missing]} {
  finish
}

# layout
read_db $database
write_def $layout_def

# DEF outline and pins
set file [open $layout_def]
set def_unit ""
set die {}
set in_pins 0
set pin_text ""
while {[gets $file text] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $text -> def_unit
  if {[regexp {^DIEAREA\s+(.*);} $text -> points]} {
    set die [regexp -all -inline -- {-?\d+} $points]
  }
  if {[regexp {^PINS } $text]} {
    set in_pins 1
    continue
  }
  if {[regexp {^END PINS} $text]} {
    break
  }
  if {$in_pins} {
    append pin_text $text " "
  }
}
close $file
if {$def_unit eq "" || [llength $die] != 4} {
  judge 0 "the DEF gives its units and a rectangular outline (units '$def_unit', outline '$die')"
  finish
}
lassign $die die_x1 die_y1 die_x2 die_y2
set width [expr {$die_x2 - $die_x1}]
set height [expr {$die_y2 - $die_y1}]

# A pin is a list of ports, each with its rectangles and placement. The
# shapes are moved to the die's own origin, as the abstract has them.
set def_pins [dict create]
set unread {}
foreach statement [split $pin_text ";"] {
  set words [regexp -all -inline {\S+} $statement]
  if {![llength $words]} {
    continue
  }
  if {[lindex $words 0] ne "-"} {
    lappend unread [string trim $statement]
    continue
  }
  set name [lindex $words 1]
  if {![dict exists $def_pins $name]} {
    dict set def_pins $name [dict create direction "" use SIGNAL shapes {}]
  }
  set rects {}
  for {set index 2} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    set next [lindex $words $index+1]
    if {$word ne "+"} {
      continue
    }
    switch -- $next {
      DIRECTION {
        dict set def_pins $name direction [lindex $words $index+2]
      }
      USE {
        dict set def_pins $name use [lindex $words $index+2]
      }
      PORT {
        set rects {}
      }
      LAYER {
        set layer [lindex $words $index+2]
        set numbers [regexp -all -inline -- {-?\d+} [join [lrange $words $index+3 $index+10]]]
        lappend rects [list $layer {*}[lrange $numbers 0 3]]
      }
      PLACED - FIXED - COVER {
        set x [lindex $words $index+3]
        set y [lindex $words $index+4]
        set orient [lindex $words $index+6]
        if {$orient ne "N"} {
          lappend unread "$name placed in $orient"
        }
        foreach rect $rects {
          lassign $rect layer x1 y1 x2 y2
          dict with def_pins $name {
            lappend shapes [list $layer [expr {$x + $x1 - $die_x1}] [expr {$y + $y1 - $die_y1}] [expr {$x + $x2 - $die_x1}] [expr {$y + $y2 - $die_y1}]]
          }
        }
        set rects {}
      }
    }
  }
}
judge [expr {![llength $unread]}] "every DEF pin statement read[expr {[llength $unread] ? ", not read: [join [lrange $unread 0 4] {; }]" : ""}]"

# LEF macro
set file [open $abstract]
set lef_lines [split [read $file] \n]
close $file
set macro ""
set lef_size {}
set lef_origin {0 0}
set lef_pins [dict create]
set obstructions [dict create]
set pin ""
set section ""
set layer ""
set unread {}
foreach text $lef_lines {
  set text [string trim $text]
  if {[regexp {^MACRO\s+(\S+)} $text -> macro]} {
    set section macro
  } elseif {$section eq "macro" && [regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> lef_width lef_height]} {
    set lef_size [list $lef_width $lef_height]
  } elseif {$section eq "macro" && [regexp {^ORIGIN\s+(\S+)\s+(\S+)\s*;} $text -> origin_x origin_y]} {
    set lef_origin [list $origin_x $origin_y]
  } elseif {$section eq "macro" && [regexp {^PIN\s+(\S+)} $text -> pin]} {
    set section pin
    dict set lef_pins $pin [dict create direction "" use SIGNAL shapes {}]
  } elseif {$section eq "pin" && [regexp {^DIRECTION\s+(\S+)\s*;} $text -> direction]} {
    dict set lef_pins $pin direction $direction
  } elseif {$section eq "pin" && [regexp {^USE\s+(\S+)\s*;} $text -> use]} {
    dict set lef_pins $pin use $use
  } elseif {$section eq "pin" && $text eq "END $pin"} {
    set section macro
  } elseif {$section eq "macro" && $text eq "OBS"} {
    set section obstruction
  } elseif {$section eq "obstruction" && $text eq "END"} {
    set section macro
  } elseif {$section in {pin obstruction} && [regexp {^LAYER\s+(\S+)\s*;} $text -> layer]} {
  } elseif {$section in {pin obstruction} && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $text -> x1 y1 x2 y2]} {
    set rect [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $def_unit)}}]
    if {$section eq "pin"} {
      dict with lef_pins $pin {
        lappend shapes [list $layer {*}$rect]
      }
    } else {
      dict lappend obstructions $layer $rect
    }
  } elseif {$section in {pin obstruction} && [regexp {^(RECT|POLYGON|VIA|PATH)\M} $text]} {
    lappend unread $text
  }
}
judge [expr {![llength $unread]}] "every LEF shape read[expr {[llength $unread] ? ", not read: [join [lrange $unread 0 4] {; }]" : ""}]"
judge [expr {$macro eq $design}] "the LEF macro is $design (found '$macro')"

# outline
set lef_dbu [lmap value [concat $lef_size $lef_origin] {expr {round($value * $def_unit)}}]
set def_size [format "%s by %s" [expr {double($width) / $def_unit}] [expr {double($height) / $def_unit}]]
judge [expr {$lef_dbu eq [list $width $height 0 0]}] "size [join $lef_size { by }] um at origin [join $lef_origin] in the LEF, $def_size um in the DEF"

# pin names
set lef_names [lsort [dict keys $lef_pins]]
set def_names [lsort [dict keys $def_pins]]
set lef_only [lmap name $lef_names {expr {[dict exists $def_pins $name] ? [continue] : $name}}]
set def_only [lmap name $def_names {expr {[dict exists $lef_pins $name] ? [continue] : $name}}]
judge [expr {![llength $lef_only] && ![llength $def_only]}] \
  "pin names: [llength $lef_names] in the LEF, [llength $def_names] in the DEF[expr {[llength $lef_only] ? ", only in the LEF: [join $lef_only]" : ""}][expr {[llength $def_only] ? ", only in the DEF: [join $def_only]" : ""}]"

# each pin alike
set counts [dict create]
set differences [dict create direction {} use {} sides {} shapes {}]
foreach name $lef_names {
  if {![dict exists $def_pins $name]} {
    continue
  }
  set lef_pin [dict get $lef_pins $name]
  set def_pin [dict get $def_pins $name]
  foreach key {direction use} {
    if {[dict get $lef_pin $key] ne [dict get $def_pin $key]} {
      dict lappend differences $key "$name [dict get $lef_pin $key] in the LEF, [dict get $def_pin $key] in the DEF"
    }
  }
  set lef_sides [pin_sides [dict get $lef_pin shapes] $width $height]
  set def_sides [pin_sides [dict get $def_pin shapes] $width $height]
  if {$lef_sides ne $def_sides} {
    dict lappend differences sides "$name on [join $lef_sides { and }] in the LEF, on [join $def_sides { and }] in the DEF"
  }
  if {[lsort -unique [dict get $lef_pin shapes]] ne [lsort -unique [dict get $def_pin shapes]]} {
    dict lappend differences shapes "$name [lsort -unique [dict get $lef_pin shapes]] in the LEF, [lsort -unique [dict get $def_pin shapes]] in the DEF"
  }
  dict incr counts "[join $def_sides { and }] [string tolower [dict get $def_pin use]]"
}
foreach {key text} {direction "direction" use "use" sides "edges" shapes "layers and shapes"} {
  set found [dict get $differences $key]
  judge [expr {![llength $found]}] "pin $text equal in the LEF and the DEF[expr {[llength $found] ? ", [llength $found] differ" : ""}]"
  foreach difference $found {
    line "        $difference"
  }
}

# supply pins and obstructions
set wrong_supply {}
dict for {name pin} $lef_pins {
  if {[dict get $pin use] in {POWER GROUND}} {
    foreach shape [dict get $pin shapes] {
      if {[lindex $shape 0] ni $supply_layers} {
        lappend wrong_supply "$name on [lindex $shape 0]"
      }
    }
  }
}
judge [expr {![llength $wrong_supply]}] "supply pins on [join $supply_layers] only[expr {[llength $wrong_supply] ? ", also [join [lsort -unique $wrong_supply] {, }]" : ""}]"
set whole [list 0 0 $width $height]
set obstruction_layers [lsort [dict keys $obstructions]]
set partial [lmap layer $obstruction_layers {expr {$whole in [dict get $obstructions $layer] ? [continue] : $layer}}]
judge [expr {$obstruction_layers eq [lsort $obstructed_layers] && ![llength $partial]}] \
  "obstructions over the whole block on [join $obstruction_layers {, }][expr {[llength $partial] ? ", partial on [join $partial {, }]" : ""}]"

# pins by edge
line "\npins by edge, as the DEF has them"
line [format "%-28s %6s" edges pins]
foreach key [lsort [dict keys $counts]] {
  line [format "%-28s %6d" $key [dict get $counts $key]]
}
finish
