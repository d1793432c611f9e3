source flow/settings.tcl
source scripts/layout.tcl

# insertion delay and skew limits in ns, judged at the slow corner; reg_clk is reported for information
set limits {core_clk {3.5 0.6} lane_clk* {3.0 0.5}}
if {[info exists env(CLOCK_TREE_LIMITS)]} {
  set limits $env(CLOCK_TREE_LIMITS)
}
set reported [list core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 reg_clk]
set corners [list $slow_corner $typical_corner $fast_corner]

# inputs: the final layout, and each corner's parasitics from the sign-off run where they are
# newer than the layout, else from the hand-off views; CHECK_SPEF writes CORNER for the corner
set def_file [expr {[info exists env(CHECK_DEF)] ? $env(CHECK_DEF) : "$final_dir/$design.def"}]
foreach corner $corners {
  if {[info exists env(CHECK_SPEF)] && $env(CHECK_SPEF) ne ""} {
    set spef_file($corner) [string map [list CORNER $corner] $env(CHECK_SPEF)]
    continue
  }
  set spef_file($corner) $handoff_dir/${design}_$corner.spef
  set signoff_spef build/signoff/$design/parasitics/$corner.spef
  if {[file exists $signoff_spef] && [file exists $def_file] && [file mtime $signoff_spef] > [file mtime $def_file]} {
    set spef_file($corner) $signoff_spef
  }
}
set sdc_file [expr {[info exists env(SDC_FILE)] ? $env(SDC_FILE) : "constraints/${design}_func.sdc"}]
set inputs [concat [list $def_file $sdc_file] $sram_libs $sram_lefs]
foreach corner $corners {
  lappend inputs [dict get $corner_libs $corner] $spef_file($corner)
}
foreach path $inputs {
  if {![file readable $path]} {
    error "clock tree: cannot read $path"
  }
}

# design, one timing corner each
read_layout $def_file
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [dict get $corner_libs $corner]
  foreach lib $sram_libs {
    read_liberty -corner $corner $lib
  }
}
foreach corner $corners {
  read_corner_spef $corner $spef_file($corner) $def_file "clock tree"
}
set ::clock_tree_built 1
read_sdc $sdc_file

# timing, which the path search below reads
report_worst_slack -max

proc clock_gate {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# latest (max) or earliest (min) arrival of a clock edge at a pin in one corner, derated,
# counted from the edge, with the pins of that clock path from the pin back to the source
proc clock_arrival {pin clock edge corner side} {
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set origin [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]
  set found {}
  foreach transition {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp "^\\S+ $corner \\S+ $clock \\$mark \\(clock prop\\)" [$path tag]]} continue
      set time [expr {[sta::time_sta_ui [$path arrival]] - $origin}]
      if {$found eq "" || ($side eq "max" && $time > [lindex $found 0]) || ($side eq "min" && $time < [lindex $found 0])} {
        set found [list $time [$path pins]]
      }
    }
    $paths finish
  }
  return $found
}

# sinks: {pin {edge corner {late early}}} over the flip-flops of a clock
proc sinks {clock corners} {
  set found {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro] || [clock_gate $cell]} continue
      set times {}
      foreach corner $corners {
        foreach side {max min} {
          dict set times $corner $side [lindex [clock_arrival $pin $clock $edge $corner $side] 0]
        }
      }
      # Flops that a clock mux keeps from this clock are listed too, but see no arrival of it.
      set missing [llength [lsearch -all -exact [concat {*}[dict values $times]] ""]]
      if {$missing == 2 * [llength $corners]} continue
      if {$missing > 0} {
        error "clock tree: $clock arrival at [get_full_name $pin] missing in part: $times"
      }
      dict set found $pin edge $edge
      dict for {corner pair} $times {
        set late [dict get $pair max]
        set early [dict get $pair min]
        if {$early < 0} {
          error "clock tree: negative $clock arrival at [get_full_name $pin] in $corner, $early ns"
        }
        # the constraints' derates put every late arrival after the early one
        if {$late <= $early} {
          error "clock tree: $clock arrives at [get_full_name $pin] in $corner no later at $late ns than\
            early at $early ns, so the constraints set no derates"
        }
        dict set found $pin $corner [list $late $early]
      }
    }
  }
  return $found
}

# Every driver on a clock path must have parasitics in the corner. A SPEF from another layout,
# or one cut short, leaves nets of this clock tree without them.
proc check_parasitics {pins corner} {
  global checked_drivers
  set scene [sta::find_scene $corner]
  foreach pin $pins {
    if {$pin eq "source" || [info exists checked_drivers($pin,$corner)]} continue
    set checked_drivers($pin,$corner) 1
    if {[$pin is_top_level_port]} continue
    if {[$pin is_driver] && ![sta::parasitics_annotated $pin $scene]} {
      error "clock tree: no parasitics at $corner on the clock net of [get_full_name $pin]"
    }
  }
}

# Skew with the common-path credit, over every pair of sinks of one edge: each pin of the tree
# pairs the latest late sink behind one of its branches with the earliest early sink behind
# another, less late minus early arrival at that pin. Where a sink's early path leaves its late
# one, the early sink hangs on a branch of its own there, so its credit can only come out lower.
# Returns {skew late_sink early_sink common_pin credit}.
proc credited_skew {found clock corner} {
  set best [list 0.0 "" "" "" 0.0]
  set nodes [dict create]
  set by_edge [dict create]
  dict for {sink record} $found {
    set edge [dict get $record edge]
    lassign [dict get $record $corner] late early
    dict lappend by_edge $edge [list $late $early $sink]
    set late_path [concat source [lreverse [lindex [clock_arrival $sink $clock $edge $corner max] 1]]]
    set early_path [concat source [lreverse [lindex [clock_arrival $sink $clock $edge $corner min] 1]]]
    check_parasitics [concat $late_path $early_path] $corner
    set shared 0
    foreach a $late_path b $early_path {
      if {$a ne $b} break
      incr shared
    }
    set length [llength $late_path]
    for {set index 0} {$index < $length - 1} {incr index} {
      set key "$edge [lindex $late_path $index]"
      set branch [lindex $late_path $index+1]
      dict set nodes $key $branch 1
      if {![info exists late_best($key,$branch)] || $late > [lindex $late_best($key,$branch) 0]} {
        set late_best($key,$branch) [list $late $sink]
      }
      if {$index < $shared - 1 || $shared == $length} {
        if {![info exists early_best($key,$branch)] || $early < [lindex $early_best($key,$branch) 0]} {
          set early_best($key,$branch) [list $early $sink]
        }
      }
    }
    if {$shared < $length} {
      set key "$edge [lindex $late_path $shared-1]"
      set branch "own $sink"
      dict set nodes $key $branch 1
      set early_best($key,$branch) [list $early $sink]
    }
  }

  dict for {key branches} $nodes {
    if {[dict size $branches] < 2} continue
    set lates {}
    set earlies {}
    foreach branch [dict keys $branches] {
      if {[info exists late_best($key,$branch)]} {
        lappend lates [concat $late_best($key,$branch) [list $branch]]
      }
      if {[info exists early_best($key,$branch)]} {
        lappend earlies [concat $early_best($key,$branch) [list $branch]]
      }
    }
    set lates [lrange [lsort -real -decreasing -index 0 $lates] 0 1]
    set earlies [lrange [lsort -real -increasing -index 0 $earlies] 0 1]
    set pair {}
    foreach late_entry $lates {
      foreach early_entry $earlies {
        if {[lindex $late_entry 2] eq [lindex $early_entry 2]} continue
        set raw [expr {[lindex $late_entry 0] - [lindex $early_entry 0]}]
        if {$pair eq "" || $raw > [lindex $pair 0]} {
          set pair [list $raw [lindex $late_entry 1] [lindex $early_entry 1]]
        }
      }
    }
    if {$pair eq "" || [lindex $pair 0] <= [lindex $best 0]} continue
    lassign $key edge pin
    set credit 0.0
    if {$pin ne "source"} {
      set late [lindex [clock_arrival $pin $clock $edge $corner max] 0]
      set early [lindex [clock_arrival $pin $clock $edge $corner min] 0]
      if {$late eq "" || $early eq ""} {
        error "clock tree: no $clock arrival at [get_full_name $pin] in $corner"
      }
      set credit [expr {$late - $early}]
    }
    set skew [expr {[lindex $pair 0] - $credit}]
    if {$skew > [lindex $best 0]} {
      set best [list $skew [lindex $pair 1] [lindex $pair 2] $pin $credit]
    }
  }

  # sinks of opposite edges share no credit
  foreach late_edge [dict keys $by_edge] {
    foreach early_edge [dict keys $by_edge] {
      if {$late_edge eq $early_edge} continue
      set latest [lindex [lsort -real -decreasing -index 0 [dict get $by_edge $late_edge]] 0]
      set earliest [lindex [lsort -real -increasing -index 1 [dict get $by_edge $early_edge]] 0]
      set skew [expr {[lindex $latest 0] - [lindex $earliest 1]}]
      if {$skew > [lindex $best 0]} {
        set best [list $skew [lindex $latest 2] [lindex $earliest 2] source 0.0]
      }
    }
  }
  return $best
}

# table rows per clock and corner
set rows {}
set misses 0
set deciding {}
foreach clock $reported {
  if {[get_clocks -quiet $clock] eq ""} {
    error "clock tree: the constraints define no clock $clock"
  }
  set found [sinks $clock $corners]
  if {[dict size $found] == 0} {
    error "clock tree: $clock reaches no flip-flop through a propagated tree"
  }
  set limit_insertion -
  set limit_skew -
  dict for {pattern pair} $limits {
    if {[string match $pattern $clock]} {
      lassign $pair limit_insertion limit_skew
      break
    }
  }

  foreach corner $corners {
    set insertion [tcl::mathfunc::max {*}[lmap {pin record} $found { lindex [dict get $record $corner] 0 }]]
    set earliest [tcl::mathfunc::min {*}[lmap {pin record} $found { lindex [dict get $record $corner] 1 }]]
    set raw_skew [expr {$insertion - $earliest}]

    lassign [credited_skew $found $clock $corner] skew late_pin early_pin common pair_credit
    dict set deciding $clock $corner [list $late_pin $early_pin $common $pair_credit]

    set result info
    if {$corner eq $slow_corner && $limit_insertion ne "-"} {
      set result pass
      if {$insertion > $limit_insertion || $skew > $limit_skew} {
        set result FAIL
        incr misses
      }
    }
    set shown_limits [lmap limit [list $limit_insertion $limit_skew] {
      if {$limit eq "-"} { string cat - } else { format %.3f $limit }
    }]
    lappend rows [list $clock $corner [dict size $found] [format %.3f $insertion] [lindex $shown_limits 0] \
      [format %.3f $raw_skew] [format %.3f $skew] [lindex $shown_limits 1] $result]
  }
}

# table
puts ""
puts "clock tree of $def_file, derates of the constraints, parasitics [string map [list $slow_corner CORNER] $spef_file($slow_corner)]"
puts "insertion: the latest late clock arrival at a flip-flop"
puts "raw skew: the latest late arrival less the earliest early one"
puts "skew: the largest late less early arrival over every pair of flip-flops, less the pair's credit, which is"
puts "late less early arrival at the last pin that their clock paths share"
puts "judged at $slow_corner, the other corners for information"
puts ""
set format "%-10s %-13s %9s %10s %6s %8s %6s %6s  %s"
puts [format $format clock corner registers insertion limit "raw skew" skew limit result]
puts [format $format "" "" "" (ns) (ns) (ns) (ns) (ns) ""]
foreach row $rows {
  puts [format $format {*}$row]
}
puts ""
puts "pairs that set the skew at $slow_corner:"
dict for {clock by_corner} $deciding {
  lassign [dict get $by_corner $slow_corner] late_pin early_pin common pair_credit
  if {$late_pin eq ""} {
    puts "  $clock: none above 0"
    continue
  }
  set common_name [expr {$common eq "source" ? "none" : [get_full_name $common]}]
  puts "  $clock: [get_full_name $late_pin] late, [get_full_name $early_pin] early,\
    common pin $common_name, credit [format %.3f $pair_credit] ns"
}
puts ""
if {$misses > 0} {
  puts "clock tree: FAIL, $misses clock(s) over their limits at $slow_corner"
  exit 1
}
puts "clock tree: pass"
