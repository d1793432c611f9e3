# Shift constraints of the 92.16 MHz grade (release 2.0): release 1.4's shift constraints, whose
# test clock stays at 50 ns (20 MHz). A copy in the grade's folder, so that both of its modes come
# from one place and its hand-off names them.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# test clock
set test_period 50.0

create_clock -name test_clk -period $test_period [get_ports core_clk]

set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# test mode: the clock muxes put test_clk on the lane and register flops,
# and the resets bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]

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

set outside [at_mean_arrival test_clk]
set port_budget [expr {0.4 * $test_period}]

# lane interfaces
set lane_inputs [get_ports "lane_data* lane_ctrl*"]
set_input_delay {*}$outside -max $port_budget $lane_inputs
set_input_delay {*}$outside -min 0.0 $lane_inputs

# release strobe
set_input_delay {*}$outside -max $port_budget [get_ports release_strobe]
set_input_delay {*}$outside -min 0.0 [get_ports release_strobe]

# sample output
set_output_delay {*}$outside -max $port_budget [get_ports sample_*]
set_output_delay {*}$outside -min 0.0 [get_ports sample_*]

# register port
set register_inputs [get_ports "reg_req reg_write reg_addr* reg_wdata*"]
set register_outputs [get_ports "reg_ack reg_rdata*"]
set_input_delay {*}$outside -max $port_budget $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max $port_budget $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

# capture bus
set_input_delay {*}$outside -max $port_budget [get_ports capture_in*]
set_input_delay {*}$outside -min 0.0 [get_ports capture_in*]
set_output_delay {*}$outside -max $port_budget [get_ports capture_out*]
set_output_delay {*}$outside -min 0.0 [get_ports capture_out*]

# test ports
set scan_inputs [get_ports "scan_en scan_in*"]
set_input_delay {*}$outside -max $port_budget $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $port_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# resets
set reset_inputs [get_ports *_rst_n*]

# In test mode the resets reach every flop directly. They are asynchronous here too, and the tester
# must change them only while test_clk is stopped, so only their delay is bounded, without removal.
set_max_delay 6.5 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# macro pins
# the SRAMs have a typical view only, so their delays carry a wider derate
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
