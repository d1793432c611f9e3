source flow/settings.tcl
source scripts/layout.tcl

set design_file [expr {[info exists env(CHECK_DEF)] ? $env(CHECK_DEF) : "$place_dir/$design.def"}]
set sdc_file constraints/iqi_func.sdc
set limits_file signoff/iqi.limits.toml
set spef_pattern [expr {[info exists env(CHECK_SPEF)] ? $env(CHECK_SPEF) : ""}]
set delay_limit 6.5
set skew_limit 1.0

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
    read_spef -corner $corner $spef($corner)
  }
}

# Returns the delay from the launching clock pin to the D pin of one synchronizer flop,
# after checking that the path starts at the expected pointer bit on the expected clock.
proc bit_delay {capture_pin corner launch bit launch_clock capture_clock} {
  with_output_to_variable report {
    report_checks -to $capture_pin -path_delay max -format full_clock_expanded -corner $corner -digits 4
  }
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
    error "gray buses: cannot read the path to $capture_pin at $corner:\n$report"
  }
  if {![regexp "^[string map {. \\.} $launch]\\\[$bit\\\]" $startpoint]} {
    error "gray buses: the path to $capture_pin starts at $startpoint, not $launch\[$bit\]"
  }
  if {$clocks ne [list $launch_clock $capture_clock]} {
    error "gray buses: the path to $capture_pin runs on [join $clocks { to }], not $launch_clock to $capture_clock"
  }
  return [expr {$arrival - $launch_time}]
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
    dict for {bit pin} $capture_pins {
      dict set delays $bit [bit_delay $pin $corner $launch $bit $launch_clock $capture_clock]
    }
    set worst_bit [lindex [lsort -real -stride 2 -index 1 -decreasing $delays] 0]
    set worst [dict get $delays $worst_bit]
    set fastest [tcl::mathfunc::min {*}[dict values $delays]]
    set skew [expr {$worst - $fastest}]
    set passed [expr {$worst <= $delay_limit && $skew <= $skew_limit}]

    # a negative delay comes from a clock slew beyond the Liberty tables, so the figures mean nothing
    if {$fastest < 0} {
      puts "gray buses: $name at $corner has a negative bit delay, the clock slew is beyond the Liberty tables"
      set passed 0
    }
    if {!$passed} {
      incr failures
    }
    lappend rows [list $name $corner [format "%.3f (bit %d)" $worst $worst_bit] [format "%.3f" $skew] \
      [expr {$passed ? "pass" : "FAIL"}]]
  }
}

# table
puts ""
puts "gray buses of $design_file, [expr {$clock_tree_built ? "propagated clocks and parasitics" : "ideal clocks, no parasitics"}]"
puts "limits: each bit within $delay_limit ns of its launching clock pin, skew within $skew_limit ns"
puts ""
set format "%-22s %-14s %-18s %-10s %s"
puts [format $format bus corner "worst bit (ns)" "skew (ns)" result]
foreach row $rows {
  puts [format $format {*}$row]
}
puts ""
if {$failures > 0} {
  puts "gray buses: $failures of [llength $rows] failed"
  exit 1
}
puts "gray buses: pass"
