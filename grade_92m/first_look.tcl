source flow/settings.tcl
source flow/timing.tcl
source flow/parasitics.tcl

# Release 1.4's routed layout timed with the grade's constraints and the sign-off parasitics:
# setup at the slow corner in both modes and hold at the fast corner. Every endpoint within
# LOOK_SLACK ns of failing is written with its path's ends, clocks and slack, one line each.
set timing_modes [dict create func $env(LOOK_FUNC_SDC) shift $env(LOOK_SHIFT_SDC)]
read_libraries
read_db $env(LOOK_DB)
set ::clock_tree_built 1
read_constraints
define_scenes
read_corners $timing_corners $env(LOOK_SPEF)

set margin $env(LOOK_SLACK)
set out [open $env(LOOK_OUT) w]
puts $out "scene\tkind\tslack\tstart\tend\tstart_clock\tend_clock\tlevels"
foreach {scene kind} [list func_$slow_corner max shift_$slow_corner max func_$fast_corner min shift_$fast_corner min] {
  set paths [find_timing_paths -scenes $scene -path_delay $kind -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  set count 0
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}]
    set end_clock [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]
    set levels [llength [get_property $path points]]
    puts $out [format "%s\t%s\t%.3f\t%s\t%s\t%s\t%s\t%d" $scene $kind [get_property $path slack] \
      $start $end $start_clock $end_clock $levels]
    incr count
  }
  puts "first look: $scene $kind: $count endpoints within $margin ns"
  if {$count > 0} {
    report_checks -scenes $scene -path_delay $kind -format full_clock_expanded -group_path_count 3 \
      -fields {slew cap fanout} > $env(LOOK_OUT).$scene.$kind.rpt
  }
}
close $out
