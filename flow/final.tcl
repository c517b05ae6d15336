read_db $::env(FLOW_DIR)/5_3_eco.odb
set block [ord::get_db_block]
set final $::env(FLOW_DIR)/6_final

# database and layout
# Extraction drops the router's patches from the block, so the database and
# the DEF are written before it.
write_db $final.odb
write_def $final.def

# netlist
# The netlist has no supply pins, since the kit's functional cell models and
# the sram models of the netlist simulations have none. Fill and tap cells
# have no signal pin and are left out.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $final.v

# parasitics, nominal corner
set routed_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
file delete $final.spef
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final.spef

# OpenRCX only warns when it finds no wire, and then writes no SPEF
set spef_nets 0
if {[file exists $final.spef]} {
  set spef [open $final.spef]
  while {[gets $spef line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      incr spef_nets
    }
  }
  close $spef
}
if {$spef_nets == 0 || $spef_nets != $routed_nets} {
  error "extraction gave $spef_nets nets for $routed_nets routed nets"
}
puts "SPEF: $spef_nets nets"
