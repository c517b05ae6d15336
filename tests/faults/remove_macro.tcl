# deliberate test bug: one prefetch macro is removed, so the floorplan utilization falls about six points below target
set source [expr {[info exists ::env(FAULT_IN)] ? $::env(FAULT_IN) : "build/flow/2_floorplan.odb"}]
set target [expr {[info exists ::env(FAULT_OUT)] ? $::env(FAULT_OUT) : "build/checks/removed_macro.odb"}]

read_db $source
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8" && ![string match *log* [$inst getName]]} {
    puts "removed [$inst getName]"
    odb::dbInst_destroy $inst
    break
  }
}
write_db $target
