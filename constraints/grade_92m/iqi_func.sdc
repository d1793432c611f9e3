# Functional constraints of the 92.16 MHz grade (release 2.0): release 1.4's functional
# constraints with core_clk and the lane clocks at 10.85 ns. Every other figure keeps its value in
# ns, since the logic around the block keeps its delays: the release strobe's input delay and the
# test ports' delays, which release 1.4 set as half of the 13.02 ns core period, stay at 6.51 ns.
# The file lies outside constraints/iqi_*.sdc, so release 1.1's hand-off does not collect it.
# TEST_INPUTS_FREE=1 leaves test_mode and scan_en free, so that the flow repairs shift paths too
set test_inputs_free [expr {[info exists ::env(TEST_INPUTS_FREE)] && $::env(TEST_INPUTS_FREE)}]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clocks
set core_period 10.85
set lane_period 10.85
# half of release 1.4's core period, kept in ns
set outside_half_period 6.51
set reg_period 20.0

create_clock -name core_clk -period $core_period -add [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period $lane_period [get_ports lane_clk$lane]
}
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]

# For the flow, test_clk shares the core_clk port. Both are created with -add, so that
# reading the file again after the clock tree replaces each clock and keeps the other.
if {$test_inputs_free} {
  set test_period 50.0
  create_clock -name test_clk -period $test_period -add [get_ports core_clk]
}

set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
if {!$test_inputs_free} {
  # functional mode: the clock muxes pass the lane and register clocks,
  # and every reset goes through its synchronizer
  set_case_analysis 0 [get_ports test_mode]
  # no scan shift in functional mode, so scan data pins and SRAM chip-select gating are idle
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Stop core_clk at the clock mux outputs, so that each lane and register flop is timed on one
  # functional clock. Shift is timed by test_clk, which passes the muxes as in the shift constraints.
  set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] [get_pins *clock_mux*/X]
  # test_clk and the functional clocks never run together
  set_clock_groups -physically_exclusive -group [get_clocks test_clk] -group [get_clocks "core_clk lane_clk* reg_clk"]
}

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl

# lane interfaces
foreach lane {0 1 2 3} {
  set outside [at_mean_arrival lane_clk$lane]
  set lane_inputs [get_ports "lane_data$lane* lane_ctrl$lane*"]
  set_input_delay {*}$outside -max 5.2 $lane_inputs
  set_input_delay {*}$outside -min 0.0 $lane_inputs
}

# release strobe
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max $outside_half_period [get_ports release_strobe]
set_input_delay {*}$core_outside -min 0.0 [get_ports release_strobe]

# sample output
set_output_delay {*}$core_outside -max 5.9 [get_ports sample_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports sample_*]

# register port
set outside [at_mean_arrival reg_clk]
set register_inputs [get_ports "reg_req reg_write reg_addr* reg_wdata*"]
set register_outputs [get_ports "reg_ack reg_rdata*"]
set_input_delay {*}$outside -max 10.0 $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max 10.0 $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

# capture bus
set_input_delay {*}$core_outside -max 6.5 [get_ports capture_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports capture_in*]
set_output_delay {*}$core_outside -max 6.5 [get_ports capture_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports capture_out*]

# test ports
set scan_inputs [get_ports "scan_en scan_in*"]
set scan_data [get_pins -quiet */SCD]
if {!$test_inputs_free} {
  set_input_delay {*}$core_outside -max $outside_half_period $scan_inputs
  set_input_delay {*}$core_outside -min 0.0 $scan_inputs
  set_output_delay {*}$core_outside -max $outside_half_period [get_ports scan_out*]
  set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
  if {[llength $scan_data] > 0} {
    # The flops ignore their scan data pins while scan_en is 0, but their views time them all the
    # same, and chain links between clock domains would read as crossings. Shift times them.
    set_disable_timing -from CLK -to SCD [get_cells -of_objects $scan_data]
  }
} else {
  set outside [at_mean_arrival test_clk]
  set_input_delay {*}$outside -max [expr {0.4 * $test_period}] $scan_inputs
  set_input_delay {*}$outside -min 0.0 $scan_inputs
  set_output_delay {*}$outside -max [expr {0.4 * $test_period}] [get_ports scan_out*]
  set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
  if {[llength $scan_data] > 0} {
    # scan data pins carry only shift data, which test_clk times
    set_false_path -from [get_clocks "core_clk lane_clk* reg_clk"] -to $scan_data
  }
}

# lane crossings
set core_clock [get_clocks core_clk]
foreach lane {0 1 2 3} {
  set lane_clock [get_clocks lane_clk$lane]
  set write_pointer [get_pins u_lane$lane.u_write_pointer_sync.sync_stage1*/D]
  set read_pointer [get_pins u_lane$lane.u_read_pointer_sync.sync_stage1*/D]
  set lane_levels [get_pins "u_lane$lane.u_ack_sync.sync_stage1*/D u_lane$lane.u_aligned_sync.sync_stage1*/D u_lane$lane.u_overflow_sync.sync_stage1*/D"]
  set run_level [get_pins u_lane$lane.u_run_sync.sync_stage1*/D]
  set buffer_words [get_cells u_lane$lane.u_buffer.storage*]

  # Gray pointers move one bit per source cycle, so the synchronizer needs only a bound on
  # the delay to its first flop, which also keeps the bit skew within one cycle
  set_max_delay 6.5 -ignore_clock_latency -from $lane_clock -to $write_pointer
  set_false_path -hold -from $lane_clock -to $write_pointer
  set_max_delay 6.5 -ignore_clock_latency -from $core_clock -to $read_pointer
  set_false_path -hold -from $core_clock -to $read_pointer

  # ack, aligned and overflow are levels into two-flop synchronizers
  set_max_delay 6.5 -ignore_clock_latency -from $lane_clock -to $lane_levels
  set_false_path -hold -from $lane_clock -to $lane_levels

  # run is a level into a two-flop synchronizer
  set_max_delay 6.5 -ignore_clock_latency -from $core_clock -to $run_level
  set_false_path -hold -from $core_clock -to $run_level

  # buffer words are read only after the synchronized write pointer shows them written,
  # so they are stable at the deskew register and need only a bound
  set_max_delay 6.5 -ignore_clock_latency -from $buffer_words -to $core_clock
  set_false_path -hold -from $buffer_words -to $core_clock
}

# register port crossings
set reg_clock [get_clocks reg_clk]
set core_levels [get_pins "u_registers.u_request_sync.sync_stage1*/D u_registers.u_reg_ready_sync.sync_stage1*/D"]
set register_levels [get_pins u_registers.u_port.u_core_*_sync.sync_stage1*/D]
set held_request [get_cells u_registers.u_port.held_*]
set held_read_data [get_cells u_registers.read_data*]

# handshake levels into two-flop synchronizers
set_max_delay 6.5 -ignore_clock_latency -from $reg_clock -to $core_levels
set_false_path -hold -from $reg_clock -to $core_levels
set_max_delay 6.5 -ignore_clock_latency -from $core_clock -to $register_levels
set_false_path -hold -from $core_clock -to $register_levels

# the held address, write flag, write data and read data change only while the other side
# waits for a handshake level, so they are stable when sampled and need only a bound
set_max_delay 6.5 -ignore_clock_latency -from $held_request -to $core_clock
set_false_path -hold -from $held_request -to $core_clock
set_max_delay 6.5 -ignore_clock_latency -from $held_read_data -to $reg_clock
set_false_path -hold -from $held_read_data -to $reg_clock

# reset crossings
set reset_inputs [get_ports *_rst_n*]

# Resets are asserted asynchronously and released through the reset synchronizers, which
# they alone reach while test_mode is 0, so only their delay is bounded, without removal
set_max_delay 6.5 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# macro pins
# the SRAMs have a typical view only, so their delays carry a wider derate
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
