# deliberate test bug: the placed design read again with the kit's own cell
# and sram views, whose diode pin has a gate area and whose sram inputs have none
set source [expr {[info exists ::env(FAULT_IN)] ? $::env(FAULT_IN) : "build/flow/3_place.odb"}]
set target [expr {[info exists ::env(FAULT_OUT)] ? $::env(FAULT_OUT) : "build/checks/kit_views.odb"}]
set def [file rootname $target].def

if {![info exists ::env(FAULT_DEF_WRITTEN)]} {
  read_db $source
  write_def $def
  exit
}

set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_lef $kit/sky130_sram_macros/lef/$master.lef
}
read_def $def
write_db $target
