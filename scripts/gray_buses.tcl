source flow/settings.tcl
source scripts/layout.tcl

set design_file [expr {[info exists env(CHECK_DEF)] ? $env(CHECK_DEF) : "$place_dir/$design.def"}]
set sdc_file [expr {[info exists env(GRAY_SDC)] ? $env(GRAY_SDC) : "constraints/iqi_func.sdc"}]
set limits_file [expr {[info exists env(GRAY_LIMITS)] ? $env(GRAY_LIMITS) : "signoff/iqi.limits.toml"}]
set spef_pattern [expr {[info exists env(CHECK_SPEF)] ? $env(CHECK_SPEF) : ""}]
set delay_limit 6.5
set skew_limit 1.0
# most that an early arrival may differ from the hold path's, in ns
set agreement 0.001

# corners of the sign-off configuration
set channel [open $limits_file r]
set corners {}
set in_corner 0
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {[string match {\[*} $line]} {
    set in_corner [expr {$line eq {[[corner]]}}]
  } elseif {$in_corner && [regexp {^name\s*=\s*"([^"]+)"} $line -> name]} {
    lappend corners $name
  }
}
close $channel
if {[llength $corners] == 0} {
  error "gray buses: no corners in $limits_file"
}
if {$slow_corner ni $corners} {
  error "gray buses: $limits_file has no corner $slow_corner, which the limits are judged at"
}

set inputs [concat [list $design_file $sdc_file] $sram_libs]
foreach corner $corners {
  set liberty($corner) [file join [file dirname $slow_lib] sky130_fd_sc_hd__$corner.lib]
  lappend inputs $liberty($corner)
  if {$spef_pattern ne ""} {
    set spef($corner) [string map [list CORNER $corner] $spef_pattern]
    lappend inputs $spef($corner)
  }
}
foreach path $inputs {
  if {![file readable $path]} {
    error "gray buses: cannot read $path"
  }
}

# design
read_layout $design_file

# The SRAMs have a typical view only, which serves every corner.
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $liberty($corner)
  foreach lib $sram_libs {
    read_liberty -corner $corner $lib
  }
}

# Routed designs are timed with their clock trees and parasitics, placed ones with ideal clocks.
set clock_tree_built [expr {$spef_pattern ne ""}]
read_sdc $sdc_file

if {$clock_tree_built} {
  foreach corner $corners {
    read_corner_spef $corner $spef($corner) $design_file "gray buses"
  }
}

# Returns the delay from the launching clock pin to the D pin of one synchronizer flop, for a
# rise or a fall there, and the name of that clock pin, after checking that the path starts at
# the expected pointer bit on the expected clock.
proc bit_delay {capture_pin transition corner launch bit launch_clock capture_clock} {
  with_output_to_variable report [list report_checks -${transition}_to $capture_pin -path_delay max \
    -format full_clock_expanded -corner $corner -digits 6]
  set startpoint ""
  set clocks {}
  set launch_time ""
  set arrival ""
  foreach line [split $report \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> startpoint]} continue
    if {[regexp {^\s*\(.* clocked by (\S+)\)$} $line -> clock]} {
      lappend clocks $clock
    } elseif {$startpoint ne "" && $launch_time eq "" && [regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s} $line -> time pin]} {
      if {$pin eq "$startpoint/CLK"} {
        set launch_time $time
      }
    } elseif {$arrival eq "" && [regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> time]} {
      set arrival $time
    }
  }
  if {$startpoint eq "" || $launch_time eq "" || $arrival eq ""} {
    error "gray buses: cannot read the path to [get_full_name $capture_pin] at $corner:\n$report"
  }
  if {![regexp "^[string map {. \\.} $launch]\\\[$bit\\\]" $startpoint]} {
    error "gray buses: the path to [get_full_name $capture_pin] starts at $startpoint, not $launch\[$bit\]"
  }
  if {$clocks ne [list $launch_clock $capture_clock]} {
    error "gray buses: the path to [get_full_name $capture_pin] runs on [join $clocks { to }], not $launch_clock to $capture_clock"
  }
  return [list [expr {$arrival - $launch_time}] $startpoint/CLK]
}

# {transition {early late}} of the rising edge of a clock at a pin in one corner, derated and
# counted from the edge
proc edge_arrivals {pin clock corner} {
  set origin [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
  with_output_to_variable report [list report_arrival -scene $corner -digits 6 $pin]
  set found {}
  foreach line [split $report \n] {
    if {![regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)\\s*\$" $line -> rise_early rise_late fall_early fall_late]} continue
    foreach transition {rise fall} early [list $rise_early $fall_early] late [list $rise_late $fall_late] {
      if {$early eq "---" || $late eq "---"} continue
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "gray buses: cannot read the arrival of $clock at [get_full_name $pin] at $corner:\n$report"
      }
      set early [expr {$early - $origin}]
      set late [expr {$late - $origin}]
      if {[dict exists $found $transition]} {
        lassign [dict get $found $transition] known_early known_late
        set early [expr {min($early, $known_early)}]
        set late [expr {max($late, $known_late)}]
      }
      dict set found $transition [list $early $late]
    }
  }
  return $found
}

# pins of the latest (max) or earliest (min) path of the clock's rising edge to a pin, from
# the clock source on; the corners share them
proc edge_path {pin clock side} {
  set found {}
  foreach transition {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp "^\\S+ \\S+ \\S+ $clock \\^( |\$)" [$path tag]]} continue
      set time [$path arrival]
      if {$found eq "" || ($side eq "max" && $time > [lindex $found 0]) || ($side eq "min" && $time < [lindex $found 0])} {
        set found [list $time [lreverse [$path pins]]]
      }
    }
    $paths finish
  }
  return [lindex $found 1]
}

# Every net on a measured path must have wire capacitance in every corner. A SPEF cut short, or
# one of another layout, leaves nets without it, and the timer goes on with pin loads alone.
proc check_parasitics {pins corners} {
  global checked_nets
  foreach pin $pins {
    if {![$pin is_driver]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set name [get_full_name $net]
    foreach corner $corners {
      if {[info exists checked_nets($name,$corner)]} continue
      set checked_nets($name,$corner) 1
      with_output_to_variable report [list report_net -scene $corner -digits 6 $net]
      if {![regexp {Wire capacitance: ([\d.eE+-]+)} $report -> capacitance]} {
        error "gray buses: cannot read the wire capacitance of $name at $corner:\n$report"
      }
      if {$capacitance <= 0} {
        error "gray buses: no parasitics at $corner on net $name"
      }
    }
  }
}

# the launching clock part of a path to a D pin, checked to pass the expected clock pin
proc launch_clock_path {capture_pin clock side clock_pin corners} {
  set pins [edge_path $capture_pin $clock $side]
  check_parasitics $pins $corners
  set end [lsearch -exact [lmap pin $pins { get_full_name $pin }] $clock_pin]
  if {$end < 0} {
    error "gray buses: the $side path of $clock to [get_full_name $capture_pin] does not pass $clock_pin"
  }
  return [lrange $pins 0 $end]
}

# late minus early arrival at the last pin that two clock paths share, the transition of the
# clock there being either
proc common_credit {first second clock corner} {
  set common ""
  foreach a $first b $second {
    if {$a ne $b} break
    set common $a
  }
  if {$common eq ""} {
    return [list "" 0.0]
  }
  set credit ""
  dict for {transition times} [edge_arrivals $common $clock $corner] {
    lassign $times early late
    if {$credit eq "" || $late - $early < $credit} {
      set credit [expr {$late - $early}]
    }
  }
  if {$credit eq ""} {
    error "gray buses: no arrival of $clock at [get_full_name $common] at $corner"
  }
  return [list [get_full_name $common] $credit]
}

set buses {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend buses [list "lane $lane write pointer" u_lane$lane.u_buffer.write_pointer \
    u_lane$lane.u_write_pointer_sync.sync_stage1 lane_clk$lane core_clk]
  lappend buses [list "lane $lane read pointer" u_lane$lane.u_buffer.read_pointer \
    u_lane$lane.u_read_pointer_sync.sync_stage1 core_clk lane_clk$lane]
}

set rows {}
set failures 0
set early_readings {}
set deciding {}
foreach bus $buses {
  lassign $bus name launch capture launch_clock capture_clock
  set capture_pins [dict create]
  foreach cell [get_cells $capture*] {
    set cell_name [get_full_name $cell]
    if {![regexp "^[string map {. \\.} $capture]\\\[(\\d+)\\\]" $cell_name -> bit]} {
      error "gray buses: no bit index in $cell_name"
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "input" && [string match */D [get_full_name $pin]]} {
        dict set capture_pins $bit $pin
      }
    }
  }
  if {[lsort -integer [dict keys $capture_pins]] ne {0 1 2 3 4}} {
    error "gray buses: $name has synchronizer bits [lsort -integer [dict keys $capture_pins]], not 0 to 4"
  }

  foreach corner $corners {
    set delays [dict create]
    set late [dict create]
    set early [dict create]
    dict for {bit pin} $capture_pins {
      set arrivals [edge_arrivals $pin $launch_clock $corner]
      if {[dict size $arrivals] == 0} {
        error "gray buses: no arrival of $launch_clock at [get_full_name $pin] at $corner"
      }
      set bit_early [tcl::mathfunc::min {*}[lmap {transition times} $arrivals { lindex $times 0 }]]
      set bit_late [tcl::mathfunc::max {*}[lmap {transition times} $arrivals { lindex $times 1 }]]
      if {$bit_early < 0 || $bit_late < $bit_early} {
        error "gray buses: $launch_clock arrives at [get_full_name $pin] at $corner at $bit_early to $bit_late ns"
      }

      set transition_delays [dict create]
      dict for {transition times} $arrivals {
        lassign [bit_delay $pin $transition $corner $launch $bit $launch_clock $capture_clock] transition_delay clock_pin
        dict set transition_delays $transition $transition_delay
      }
      set delay [tcl::mathfunc::max {*}[dict values $transition_delays]]
      if {$clock_tree_built} {
        set late_path [launch_clock_path $pin $launch_clock max $clock_pin $corners]
        set early_path [launch_clock_path $pin $launch_clock min $clock_pin $corners]
        set clock_times [edge_arrivals [lindex $late_path end] $launch_clock $corner]
        if {![dict exists $clock_times rise]} {
          error "gray buses: no rising arrival of $launch_clock at $clock_pin at $corner"
        }
        set clock_late [lindex [dict get $clock_times rise] 1]
      } else {
        # An ideal clock launches at its edge. The clock pin's own arrival is not read, since
        # it carries the delay of the unbuffered clock net.
        set late_path {}
        set early_path {}
        set clock_late 0.0
      }

      # Each late arrival must be the launch flop's own clock arrival plus its delay, so that
      # no other start point sets the skew.
      dict for {transition times} $arrivals {
        set expected [expr {$clock_late + [dict get $transition_delays $transition]}]
        if {abs($expected - [lindex $times 1]) > 0.002} {
          error "gray buses: the latest $transition at [get_full_name $pin] at $corner, [lindex $times 1] ns, is not\
            the clock arrival at $clock_pin and its delay, $expected ns"
        }
      }
      dict set delays $bit $delay
      dict set late $bit [list $bit_late $late_path]
      dict set early $bit [list $bit_early $early_path]
      dict for {transition times} $arrivals {
        lappend early_readings [list $pin $corner $transition [lindex $times 0] $launch_clock $launch $bit]
      }
    }
    set worst_bit [lindex [lsort -real -stride 2 -index 1 -decreasing $delays] 0]
    set worst [dict get $delays $worst_bit]
    set fastest [tcl::mathfunc::min {*}[dict values $delays]]
    set latest [tcl::mathfunc::max {*}[lmap {bit entry} $late { lindex $entry 0 }]]
    set earliest [tcl::mathfunc::min {*}[lmap {bit entry} $early { lindex $entry 0 }]]
    set raw_skew [expr {$latest - $earliest}]

    # skew over every pair of bits, each credited with its launch clocks' common path
    set skew ""
    dict for {late_bit late_entry} $late {
      dict for {early_bit early_entry} $early {
        lassign [common_credit [lindex $late_entry 1] [lindex $early_entry 1] $launch_clock $corner] common credit
        set pair_skew [expr {[lindex $late_entry 0] - [lindex $early_entry 0] - $credit}]
        if {$skew eq "" || $pair_skew > $skew} {
          set skew $pair_skew
          dict set deciding $name $corner [list $late_bit $early_bit $common $credit]
        }
      }
    }

    # a negative delay comes from a clock slew beyond the Liberty tables, so the figures mean nothing
    set result info
    if {$fastest < 0} {
      puts "gray buses: $name at $corner has a negative bit delay, the clock slew is beyond the Liberty tables"
      set result FAIL
    } elseif {$corner eq $slow_corner} {
      set result [expr {$worst <= $delay_limit && $skew <= $skew_limit ? "pass" : "FAIL"}]
    }
    if {$result eq "FAIL"} {
      incr failures
    }
    lappend rows [list $name $corner [format "%.3f (bit %d)" $worst $worst_bit] [format %.3f $latest] \
      [format %.3f $earliest] [format %.3f $raw_skew] [format %.3f $skew] $result]
  }
}

# The constraints drop the hold checks of these crossings, so report_checks -path_delay min shows
# no path to them. With every figure read, the exceptions are lifted here, and each early arrival
# must match the hold path that report_checks then finds.
foreach bus $buses {
  lassign $bus name launch capture launch_clock capture_clock
  unset_path_exceptions -hold -from [get_clocks $launch_clock] -to [get_pins $capture*/D]
}
set largest 0.0
foreach reading $early_readings {
  lassign $reading pin corner transition early launch_clock launch bit
  with_output_to_variable report [list report_checks -${transition}_to $pin -path_delay min -format full \
    -corner $corner -digits 6]
  set startpoint ""
  set arrival ""
  foreach line [split $report \n] {
    regexp {^Startpoint: (\S+)} $line -> startpoint
    if {$arrival eq "" && [regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> time]} {
      set arrival $time
    }
  }
  if {$arrival eq "" || ![regexp "^[string map {. \\.} $launch]\\\[$bit\\\]" $startpoint]} {
    error "gray buses: no hold path from $launch\[$bit\] to [get_full_name $pin] at $corner with the exception lifted:\n$report"
  }
  set origin [sta::time_sta_ui [[sta::find_clock $launch_clock] time rise]]
  set difference [expr {abs($arrival - $origin - $early)}]
  if {$difference > $agreement} {
    error "gray buses: early arrival at [get_full_name $pin] ($transition) at $corner read as $early ns,\
      the hold path gives [expr {$arrival - $origin}] ns"
  }
  set largest [expr {max($largest, $difference)}]
}

# table
puts ""
puts "gray buses of $design_file, [expr {$clock_tree_built ? "propagated clocks and parasitics" : "ideal clocks, no parasitics"}], derates of the constraints"
puts "limits at $slow_corner: each bit within $delay_limit ns of its launching clock pin (late), skew within $skew_limit ns"
puts "latest and earliest: late and early arrivals at the five D pins, counted from the launching clock edge"
puts "skew: the largest late less early arrival over every pair of bits, less the pair's credit, which is late"
puts "less early arrival at the last pin that their launch clock paths share"
puts "early arrivals: [llength $early_readings] read, all within [format %.3f $largest] ns of report_checks -path_delay min with the hold exceptions lifted"
puts ""
set format "%-22s %-13s %-14s %8s %9s %9s %7s  %s"
puts [format $format bus corner "worst bit" latest earliest "raw skew" skew result]
puts [format $format "" "" "(ns)" "(ns)" "(ns)" "(ns)" "(ns)" ""]
foreach row $rows {
  puts [format $format {*}$row]
}
puts ""
puts "pairs that set the skew at $slow_corner:"
foreach bus $buses {
  set name [lindex $bus 0]
  lassign [dict get $deciding $name $slow_corner] late_bit early_bit common credit
  puts "  $name: bit $late_bit late, bit $early_bit early, common pin [expr {$common eq "" ? "none" : $common}],\
    credit [format %.3f $credit] ns"
}
puts ""
if {$failures > 0} {
  puts "gray buses: $failures of [llength $rows] failed"
  exit 1
}
puts "gray buses: pass"
