# The cut resistances of the kit's technology view, as layer and ohms. The
# platform's set_layer_rc in the flow changes the via resistances in the
# database, and the sign-off extraction uses the kit's own.
proc cut_resistances {} {
  global tech_lef
  set file [open $tech_lef]
  set layer ""
  set type ""
  set cuts {}
  while {[gets $file line] >= 0} {
    regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer
    regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type
    if {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
      lappend cuts $layer $ohms
    }
  }
  close $file
  if {![llength $cuts]} {
    error "no cut resistance in $tech_lef"
  }
  return $cuts
}
