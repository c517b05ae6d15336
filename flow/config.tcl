set design loggerhead_erc
set fifo_depth 16

# kit
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib_dir $kit_dir/sky130_fd_sc_hd/lib
set tech_lef $kit_dir/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lefs [list $kit_dir/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef]
set slow_lib $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
# and2_0 beside o21ai_0 breaks npc.2, as the kit's own exclusion list says
set dont_use {*probe* *lpflow* *__edf* *__sedf* *__and2_0 *__o21ai_0}

# synthesis
set synth_period_ps 10000
set synth_lib $slow_lib

# floorplan
set utilization 0.46
set aspect_ratio 1.5
set core_margin 10.0
set pll_keepout 400.0
set macro_channel 60.0
set macro_halo 10.0
set log_drop 200.0
set prefetch_channel 120.0
set prefetch_band 300.0
set gcell_pitch 6.9
set macro_top_window {0.8 1.5}
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set io_hor_layer met3
set io_ver_layers {met2 met4}
set axi_field_width 1140.0
set switch_box {120.0 60.0}

# power grid
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 54.28
set strap5_width 1.6
set strap5_pitch 27.2

# placement
set place_density 0.30
# unit guides as fences in global placement (see global_place.tcl)
set placement_guides 0
set guide_log_band 60.0
set guide_dump_width 450.0
set guide_dump_height 150.0
set guide_parser_inset 360.0
set scan_chains_cmp 12
set scan_chains_fab 4
set tie_padding 1
set port_buffer sky130_fd_sc_hd__buf_4

# timing
set ocv_derate 0.05
set sram_derate 0.10
set max_layer met4
set min_layer met1
set setup_margin 0.0

# routing
set grt_iterations 15
# passes of the detailed router, bounded so that a congested block ends with
# its markers reported rather than running for hours
set droute_iterations 24
