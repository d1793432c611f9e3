source flow/settings.tcl
source flow/timing.tcl
source flow/parasitics.tcl

read_libraries
read_db $cts_dir/$design.odb
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints
define_scenes
source $platform_dir/setRC.tcl
file mkdir $route_dir

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $route_dir/congestion.rpt

# repair on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
global_route -end_incremental

repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 3 > $route_dir/global_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout > $route_dir/global_electrical.txt

# detailed route
detailed_route -output_drc $route_dir/drc.rpt -verbose 1
check_antennas -report_file $route_dir/antenna.txt

extract_corners $timing_corners $route_dir
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_latency
report_checks -path_delay max -group_path_count 3 > $route_dir/paths.txt
report_checks -path_delay min -group_path_count 3 > $route_dir/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout > $route_dir/electrical.txt

write_db $route_dir/$design.odb
write_def $route_dir/$design.def
