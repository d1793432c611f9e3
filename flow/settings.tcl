# plain Tcl only, since synthesis and tclsh read this file too

set design iqi
set build_dir [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "build/$design"}]
set kit_dir $build_dir/kit
set synth_dir $build_dir/synth
set floorplan_dir $build_dir/floorplan
set place_dir $build_dir/place
set cts_dir $build_dir/cts
set route_dir $build_dir/route
set eco_dir $build_dir/eco
set final_dir $build_dir/final
set handoff_dir $build_dir/handoff
set netlist $synth_dir/$design.v
set thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]

# kit
set platform_dir $env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set kit_tech_lef $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set typical_lib $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set fast_lib $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set rcx_dir $env(PDK_ROOT)/sky130A/libs.tech/openlane
set sram_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_table sky130_sram_2kbyte_1rw1r_32x512_8
set sram_stage sky130_sram_1kbyte_1rw1r_32x256_8
set sram_masters [list $sram_table $sram_stage]
set sram_lefs [lmap master $sram_masters { file join $kit_dir $master.lef }]
set sram_libs [lmap master $sram_masters { file join $kit_dir $master.lib }]

# synthesis
# The edge-enable flops have a slow scan twin (sedfxtp), so enables stay as muxes.
set dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
}

# floorplan
set site unithd
set utilization 0.45
set aspect_ratio 1.25
set die_margin_x 13.8
set die_margin_y 10.88
set edge_margin 20.0
set north_band 250.0
set channel_width 150.0
set gap_width 60.0
set gap_minimum 40.0
set logic_channel 120.0
set macro_halo 2.0
set soft_halo 10.0
set channel_density 25
set sram_grid 6.9
set sram_top_offset 0.8
set capture_reach 90.0
set lane_tile_width 250.0
set register_port_width 300.0

# pins
set pin_layer_horizontal met3
set pin_layer_vertical met2
set pin_pitch 0.92

# taps
# Row pieces narrower than tap_row_minimum beside a macro are dropped rather than tapped.
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tap_row_minimum 30.0

# power grid
set rail_width 0.48
set strap_layer_vertical met4
set strap_layer_horizontal met5
set strap_width 1.6
set strap_pitch_vertical 55.2
set strap_pitch_horizontal 27.6

# routing
set signal_layers met1-met4
set clock_layers met3-met4

# placement
set place_density 0.60
set tie_cell sky130_fd_sc_hd__conb_1

# scan
set scan_chains 8
set scan_clock core_clk
set lockup_latch sky130_fd_sc_hd__dlxtn_1
set scan_out_gate sky130_fd_sc_hd__and2_2
set scan_buffer sky130_fd_sc_hd__buf_8
set scan_group_size 32

# corners
# Each corner times the kit's SRAMs by their typical view, the only one they have.
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
set typical_corner tt_025C_1v80
set corner_libs [dict create $slow_corner $slow_lib $typical_corner $typical_lib $fast_corner $fast_lib]
set corner_rules [dict create $slow_corner max $typical_corner nom $fast_corner min]

# clock tree
# Leaves of at most 16 registers and a skew bound of 0.3 ns gave the core tree 2.4 to 2.9 ns of
# insertion at the slow corner. The builder's own leaves of up to 64 registers made deeper trees
# of up to 3.8 ns, against 3.5 ns, and without a bound it spends skew on the data paths.
set clock_max_skew 0.3
set clock_leaf_size 16
# Clock pins are held to 150 ps at the typical corner. The builder's own aim of 163 ps at the
# slow corner left lane flops at 154 ps there, so the lane and register trees aim at 0.16 ns.
# The core tree aims at 0.18 ns. At 0.13 ns it had 801 leaves of about seven flops in eleven
# levels, and with sign-off's parasitics at the slow corner 3.41 ns of insertion delay and
# 0.71 ns of skew with OCV; at 0.18 ns it has 487 leaves in ten levels, 2.84 ns and 0.42 ns.
set clock_max_slew 0.16
set clock_core_max_slew 0.18
set clock_tap_buffer sky130_fd_sc_hd__clkbuf_8
set clock_tap_step 500.0

# repair
set setup_margin 0.05
set hold_margin 0.1
# Sign-off's extraction read some data slews 1% over what the flow's had repaired to the limit.
set slew_margin 10

# global and detailed routing
# Capacity is held back on met1 for pin access only. The capture channel needs nearly all of
# met2 and met4 across the SRAM field, where 0.35 on met2 overflowed its mouths.
set routing_adjustments {met1 0.2 met2 0.05 met3 0.0 met4 0.0}
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30

# eco
set eco_delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set eco_rounds 3

# final
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set cell_gds $platform_dir/gds/sky130_fd_sc_hd.gds
set sram_gds [lmap master $sram_masters { file join $sram_dir gds $master.gds }]

# a later part's settings, read last, override these (FLOW_SETTINGS names the file)
if {[info exists env(FLOW_SETTINGS)] && $env(FLOW_SETTINGS) ne ""} {
  source $env(FLOW_SETTINGS)
}
