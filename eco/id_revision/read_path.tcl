source flow/settings.tcl
source flow/timing.tcl
source flow/parasitics.tcl

# the read path of the changed register, timed with the parasitics that its layout step extracted
read_libraries
read_db $env(READ_PATH_DB)
set ::clock_tree_built 1
read_constraints
define_scenes
read_corners $timing_corners $env(READ_PATH_SPEF)

set endpoint [get_pins $env(READ_PATH_ENDPOINT)]
report_checks -path_delay max -to $endpoint -format full_clock_expanded > $env(READ_PATH_OUT)
report_checks -path_delay min -to $endpoint >> $env(READ_PATH_OUT)
foreach kind {max min} {
  set slacks [lmap path [find_timing_paths -path_delay $kind -to $endpoint] { get_property $path slack }]
  if {$slacks eq {}} {
    error "read path: no $kind path to $env(READ_PATH_ENDPOINT)"
  }
  puts "read path: $kind slack [format %.3f [tcl::mathfunc::min {*}$slacks]] ns at $env(READ_PATH_ENDPOINT)"
}
