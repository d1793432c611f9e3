source flow/settings.tcl
source flow/timing.tcl
source flow/parasitics.tcl

read_libraries
read_db $route_dir/$design.odb
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints
define_scenes
source $platform_dir/setRC.tcl
file mkdir $eco_dir

# parasitics: the sign-off run's where given, else extracted here
if {[info exists env(ECO_PARASITICS)] && $env(ECO_PARASITICS) ne ""} {
  read_corners $timing_corners $env(ECO_PARASITICS)/CORNER.spef
} else {
  extract_corners $timing_corners $eco_dir
}

# Clock pins slower than eco_clock_pin_slew (ns, at the slow corner), where a part's settings
# give that aim, with the buffers or inverters that drive them.
proc slow_clock_drivers {} {
  set drivers [dict create]
  if {![info exists ::eco_clock_pin_slew]} {
    return $drivers
  }
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $::eco_clock_pin_slew} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $pin]
    }
  }
  return $drivers
}

# A clock whose registers lie further apart than eco_clock_skew (clock and aim in ns, where a
# part's settings give them) at the slow corner: the leaf buffers of its earliest registers. The
# session's early arrivals are the fast corner's, so the slow corner's early side is taken as the
# late arrival times the constraints' derates, 0.95 / 1.05. Larger leaves only came later, since
# the late branches are slow above the leaves, and a slower leaf cell broke the clock pins' slew,
# so the early side is mended by a buffer ahead of the leaf.
proc skewed_leaves {} {
  set early_leaves {}
  if {![info exists ::eco_clock_skew]} {
    return $early_leaves
  }
  lassign $::eco_clock_skew clock aim
  set ratio [expr {0.95 / 1.05}]
  set leaves [dict create]
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set leaf [get_full_name [get_cells -of_objects $driver]]
    if {![string match clkbuf_leaf_*_$clock $leaf]} continue
    dict lappend leaves $leaf [get_property $pin arrival_max_rise]
  }
  set latest [tcl::mathfunc::max {*}[concat {*}[dict values $leaves]]]
  dict for {leaf arrivals} $leaves {
    if {$latest - $ratio * [tcl::mathfunc::min {*}$arrivals] > $aim} {
      lappend early_leaves $leaf
    }
  }
  return $early_leaves
}

# what fails: setup, hold, limits, clock pin slew and clock skew, each 1 or 0
proc misses {} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "eco: setup %.3f ns, hold %.3f ns, %d slew and capacitance violations" $setup $hold $limits]
  set clock_pins [dict size [slow_clock_drivers]]
  if {$clock_pins > 0} {
    puts "eco: $clock_pins clock drivers with a pin over $::eco_clock_pin_slew ns"
  }
  set leaves [llength [skewed_leaves]]
  if {$leaves > 0} {
    puts "eco: $leaves leaf drivers of [lindex $::eco_clock_skew 0] too early for its skew aim of [lindex $::eco_clock_skew 1] ns"
  }
  return [list [expr {$setup < 0}] [expr {$hold < 0}] [expr {$limits > 0}] [expr {$clock_pins > 0}] [expr {$leaves > 0}]]
}

# A design that meets timing and its limits is passed on as it stands.
set failing [misses]
if {1 ni $failing} {
  puts "eco: nothing fails, the routed design is kept"
  file copy -force $route_dir/$design.odb $eco_dir/$design.odb
  file copy -force $route_dir/$design.def $eco_dir/$design.def
  exit
}

set clock_delays 0

# One round: edits on the global routes, legalization of the cells that changed, and a
# detailed route of the nets that they touched.
proc eco_round {failing} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
  }

  # edits, each only for what fails
  lassign $failing setup hold limits clock_pins skew
  global_route -start_incremental
  if {$skew} {
    # each early leaf gets one buffer ahead of it, which leaves the leaf's own drive as it was
    foreach name [skewed_leaves] {
      set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
      set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
      if {[string match eco_clock_delay_* [get_full_name [get_cells -of_objects $driver]]]} continue
      set buffer_name eco_clock_delay_[incr ::clock_delays]
      insert_buffer -buffer_cell $::eco_clock_delay_cell -load_pins $input -buffer_name $buffer_name -net_name $buffer_name
      puts "eco: $buffer_name ahead of $name for skew"
    }
  }
  if {$clock_pins} {
    # a clock buffer or inverter with a pin over the aim takes the next size of its kind
    dict for {name pin} [slow_clock_drivers] {
      set master [[[$block findInst $name] getMaster] getName]
      if {[regexp {^(.*_)(\d+)$} $master -> stem size]} {
        foreach bigger {2 4 8 16} {
          if {$bigger > $size && [llength [get_lib_cells -quiet */$stem$bigger]] > 0} {
            replace_cell $name $stem$bigger
            puts "eco: $name from $master to $stem$bigger for $pin"
            break
          }
        }
      }
    }
  }
  if {$limits} {
    repair_design -slew_margin $::slew_margin
  }
  if {$setup} {
    repair_timing -setup -setup_margin $::setup_margin
  }
  if {$hold} {
    repair_timing -hold -hold_margin $::hold_margin
  }

  # Hold repair can leave a few endpoints in every round. Each gets a delay cell on its own pin.
  set count 0
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set name eco_hold_[clock clicks]_$count
    insert_buffer -buffer_cell $::eco_delay_cell -load_pins $pin -buffer_name $name -net_name $name
    incr count
  }
  puts "eco: $count delay cells on named pins"

  # Only new and resized cells move: the rest is locked around legalization.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters $::tie_cell -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # wires of every net whose pins changed or moved
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental

  detailed_route -output_drc $::eco_dir/drc.rpt -verbose 1

  # Rerouted long nets can break antenna rules again.
  if {[check_antennas] > 0} {
    repair_antennas $::diode_cell -ratio_margin $::antenna_margin
    detailed_route -output_drc $::eco_dir/drc.rpt -verbose 1
  }
}

# Repairs on rerouted wires can leave new misses, so rounds go on while some remain.
set round 0
while {[incr round] <= $eco_rounds} {
  puts "eco: round $round"
  eco_round $failing
  extract_corners $timing_corners $eco_dir
  set failing [misses]
  if {1 ni $failing} break
}
check_antennas -report_file $eco_dir/antenna.txt
report_checks -path_delay max -group_path_count 3 > $eco_dir/paths.txt
report_checks -path_delay min -group_path_count 3 > $eco_dir/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/electrical.txt

write_db $eco_dir/$design.odb
write_def $eco_dir/$design.def
