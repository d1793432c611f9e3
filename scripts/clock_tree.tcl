source flow/settings.tcl

# insertion delay and skew limits in ns; reg_clk is reported for information
set limits {core_clk {3.5 0.6} lane_clk* {3.0 0.5}}
if {[info exists env(CLOCK_TREE_LIMITS)]} {
  set limits $env(CLOCK_TREE_LIMITS)
}
set reported [list core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 reg_clk]

# inputs: the final layout, and the slow corner's parasitics from the sign-off run where they
# are newer than the layout, else from the hand-off views; CHECK_SPEF writes CORNER for the corner
set def_file [expr {[info exists env(CHECK_DEF)] ? $env(CHECK_DEF) : "$final_dir/$design.def"}]
if {[info exists env(CHECK_SPEF)] && $env(CHECK_SPEF) ne ""} {
  set spef_file [string map [list CORNER $slow_corner] $env(CHECK_SPEF)]
} else {
  set spef_file $handoff_dir/${design}_$slow_corner.spef
  set signoff_spef build/signoff/$design/parasitics/$slow_corner.spef
  if {[file exists $signoff_spef] && [file exists $def_file] && [file mtime $signoff_spef] > [file mtime $def_file]} {
    set spef_file $signoff_spef
  }
}
set sdc_file [expr {[info exists env(SDC_FILE)] ? $env(SDC_FILE) : "constraints/${design}_func.sdc"}]
foreach path [concat [list $def_file $spef_file $sdc_file $slow_lib] $sram_libs $sram_lefs] {
  if {![file readable $path]} {
    error "clock tree: cannot read $path"
  }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $slow_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file

# The budget is the tree's own delay at the slow corner, so the constraints' derates are taken off.
unset_timing_derate

# timing, which the path search below reads
report_worst_slack -max

# A SPEF from another layout leaves nets of the new clock tree without parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "clock tree: no parasitic annotation report"
}
set bare 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq "" || ![sta::is_clock $pin]} continue
  # an antenna load gate's output drives nothing
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
  puts "clock tree: no parasitics on the clock net of $name"
  incr bare
}
if {$bare > 0} {
  error "clock tree: $spef_file does not cover the clock tree of $def_file"
}

proc clock_gate {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# latency at each flip-flop clock pin from the edge that triggers it
proc latencies {clock} {
  set found {}
  foreach edge {rise fall} {
    set mark [expr {$edge eq "rise" ? "^" : "v"}]
    set origin [[sta::find_clock $clock] time $edge]
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro] || [clock_gate $cell]} continue
      set vertex [lindex [$pin vertices] 0]
      set latest ""
      foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp "^\\S+ \\S+ \\S+ $clock \\$mark \\(clock prop\\)" [$path tag]]} continue
          set time [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui $origin]}]
          if {$latest eq "" || $time > $latest} {
            set latest $time
          }
        }
        $paths finish
      }
      if {$latest ne ""} {
        dict set found [get_full_name $pin] $latest
      }
    }
  }
  return $found
}

puts ""
puts "clock tree: $slow_corner, $def_file with $spef_file, derates off"
puts [format "%-10s %9s %12s %6s %8s %6s  %s" clock registers insertion_ns limit skew_ns limit result]
set misses 0
foreach clock $reported {
  if {[get_clocks -quiet $clock] eq ""} {
    error "clock tree: the constraints define no clock $clock"
  }
  set found [latencies $clock]
  if {[dict size $found] == 0} {
    error "clock tree: $clock reaches no flip-flop through a propagated tree"
  }
  set times [lsort -real [dict values $found]]
  set insertion [lindex $times end]
  set skew [expr {$insertion - [lindex $times 0]}]
  set limit_insertion -
  set limit_skew -
  set result info
  dict for {pattern pair} $limits {
    if {[string match $pattern $clock]} {
      lassign $pair limit_insertion limit_skew
      set result pass
      if {$insertion > $limit_insertion || $skew > $limit_skew} {
        set result fail
        incr misses
      }
      break
    }
  }
  puts [format "%-10s %9d %12.3f %6s %8.3f %6s  %s" $clock [dict size $found] $insertion $limit_insertion \
    $skew $limit_skew $result]
}

if {$misses > 0} {
  puts "clock tree: fail, $misses clock(s) over their limits"
  exit 1
}
puts "clock tree: pass"
