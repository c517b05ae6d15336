# Cells that a legaliser moved while their nets kept their wires.
#
# The ECO sessions that keep wires (the diode rounds, the touch sessions
# and the wires session) route only some nets again among the others. A
# cell that moved, or turned, with a wire still on one of its nets leaves
# that wire short of its pin: the net is open in the GDS although the route
# ends without a marker (design review X49). Each such session takes the
# places of the cells before its legalisation and checks them after it,
# once the wires that it takes out are gone, and stops on a cell that moved
# with a wire kept.

# name -> {location orientation} of every cell in the block
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# the cells of places that moved or turned and have a net with a wire,
# each as "cell (net)"
proc moved_with_wires {places} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
      continue
    }
    if {[dict get $places $name] eq [list [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend moved "$name ([$net getName])"
        break
      }
    }
  }
  return $moved
}

proc check_kept_wires {places context} {
  set moved [moved_with_wires $places]
  if {[llength $moved]} {
    error "eco: $context: [llength $moved] cells moved with their wires kept: [join [lrange $moved 0 9] {, }]"
  }
  puts "eco: $context: no cell moved with its wires kept"
}
