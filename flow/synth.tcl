source flow/config.tcl
yosys -import

set out_dir $::env(FLOW_DIR)
set kit_copy $::env(KIT_DIR)

# cell and macro views
read_liberty -lib $synth_lib
foreach master $sram_masters {
  read_liberty -lib $kit_copy/$master.lib
}

# assertions are for simulation and formal runs, and read_slang cannot map
# concurrent properties
read_slang --ignore-assertions --top $design -G FIFO_DEPTH=$::env(FIFO_DEPTH) {*}$::env(RTL_FILES)
hierarchy -check -top $design

# the clock switch and test muxes are kit cells, kept as placed
setattr -set keep 1 t:sky130_fd_sc_hd__*

# registers named *_copy repeat another register to share its load, so
# they are kept from being merged with it
yosys proc
setattr -set keep 1 w:*_copy %ci1 w:*_copy %d

synth -top $design -flatten -noabc
opt_clean -purge

# register names survive mapping
splitnets
yosys rename -wire -suffix _reg t:*DFF*

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $synth_lib {*}$dont_use_args
abc -D $synth_period_ps -liberty $synth_lib {*}$dont_use_args
opt_clean -purge

setundef -zero
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X
opt_clean -purge

check -assert
tee -o $out_dir/reports/synth_stat.txt stat -liberty $synth_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
