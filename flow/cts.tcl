source flow/settings.tcl
source flow/timing.tcl

read_libraries
read_db $place_dir/$design.odb
set_dont_use $dont_use
if {[info exists clock_dont_use]} {
  set_dont_use $clock_dont_use
}
read_constraints
define_scenes
source $platform_dir/setRC.tcl

set_placement_padding -masters $tie_cell -left 1 -right 1

# port buffers, which sign-off asks at every port that switches
buffer_ports -inputs -outputs

# The clock muxes' test inputs leave core_clk while its tree is built. Tapped at the tree's
# leaves, they clocked the lane and register flops in shift about 1.5 ns after the core flops,
# the delay of the mux and the tree behind it, and their hold failed by up to 0.9 ns.
set block [ord::get_db_block]
set core_net [[$block findBTerm core_clk] getNet]
set test_inputs {}
foreach pin [get_pins *clock_mux*/X] {
  set mux [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  foreach iterm [$mux getITerms] {
    if {[$iterm getNet] eq $core_net} {
      lappend test_inputs $iterm
      $iterm disconnect
    }
  }
}

# core tree
# The builder picks its own cells: with clkbuf cells alone the core tree was 0.3 to 0.7 ns later.
# This first call balances the clock gates' branches against the rest of core_clk.
# Every level but the leaves takes a non-default rule, not only the upper half. The long
# mid-level nets were up to 0.06 ns slower once routed beside data wires than the builder
# had estimated, which set the core tree's skew.
set clock_options [expr {[info exists clock_tree_options] ? $clock_tree_options : {}}]
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_core_max_slew -sink_clustering_size $clock_leaf_size \
  -apply_ndr full {*}$clock_options

# lane and register trees, behind the muxes
set mux_nets {}
foreach pin [get_pins *clock_mux*/X] {
  lappend mux_nets [get_name [get_nets -of_objects $pin]]
}
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew -sink_clustering_size $clock_leaf_size \
  -apply_ndr full -clk_nets $mux_nets {*}$clock_options

# mux taps
# Each test input joins the core tree where core_clk arrives before the mean of the core flops
# by what the mux and its own tree take. Buffers every clock_tap_step from beside the tap to the
# mux keep long branches off the tree's upper nets and the branch's slew low. Each is taken at
# 0.3 ns in the choice of the tap.
estimate_parasitics -placement
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set core_flops {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_macro]} {
    lappend core_flops $pin
  }
}
set core_mean [mean_arrival $core_flops]

set taps {}
set nets [list $core_net]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set arrival [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] arrival_max_rise]
          if {$arrival < [get_property [get_clocks core_clk] period] / 2} {
            lappend taps [list [$output getNet] $arrival {*}[centre $inst]]
          }
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}

set dbu [$block getDbUnitsPerMicron]
foreach iterm $test_inputs {
  set mux [$iterm getInst]
  set functional [get_pins -of_objects [get_cells [$mux getName]] -filter "direction == input"]
  set clock ""
  foreach pin $functional {
    if {[get_property $pin clocks] ne ""} {
      set clock [get_property $pin clocks]
      set input $pin
    }
  }
  set behind [expr {[mean_arrival [all_registers -rise_clock $clock -edge_triggered -clock_pins]] \
    - [get_property $input arrival_max_rise]}]
  set target [expr {$core_mean - $behind}]
  lassign [centre $mux] x y
  set best ""
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
    set cost [expr {abs($arrival + 0.3 * (1 + floor($distance / $clock_tap_step)) - $target)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $arrival $distance $tap_x $tap_y]
    }
  }
  lassign $best cost net arrival distance tap_x tap_y
  $iterm connect $net
  set name [string map {. _} [$mux getName]]_test
  set steps [expr {1 + int(floor($distance / $clock_tap_step))}]
  for {set step 0} {$step < $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    set location [list [expr {($tap_x + $share * ($x - $tap_x)) / $dbu}] [expr {($tap_y + $share * ($y - $tap_y)) / $dbu}]]
    insert_buffer -buffer_cell $clock_tap_buffer -load_pins [get_pins [$mux getName]/[[$iterm getMTerm] getName]] \
      -location $location -buffer_name ${name}_$step -net_name ${name}_$step
  }
  puts [format "cts: %s test input behind %s at %.2f ns, %.0f um away, for %.2f ns" \
    [$mux getName] [$net getName] $arrival $distance $target]
}

# Clock buffers join no fence, so they are legalized outside it, up to the fence's width away
# from their registers. Where a part sets fence_clock_buffers, a buffer whose loads all lie in
# one fence joins it, leaves first and then the levels above them, and moves to the centre of its
# loads before legalizing.
if {[info exists fence_clock_buffers] && $fence_clock_buffers} {
  set joined {}
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![regexp {^(clkbuf_|clkload)} [$inst getName]]} continue
      set groups {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend groups [[$load getInst] getGroup]
          }
        }
      }
      set groups [lsort -unique $groups]
      if {[llength $groups] == 1 && $groups ne "NULL"} {
        $groups addInst $inst
        lappend joined $inst
        set grown 1
      }
    }
  }
  foreach inst $joined {
    set points {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend points [centre [$load getInst]]
        }
      }
    }
    set x [expr {([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]]) / [llength $points]}]
    set y [expr {([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]) / [llength $points]}]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
  }
  puts "cts: [llength $joined] clock buffers joined the fences of their loads and moved to their centres"
}

# port budgets follow the tree, so the constraints are read again once it stands
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# repair
repair_design -slew_margin $slew_margin
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

file mkdir $cts_dir
estimate_parasitics -placement
report_design_area
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_delay -min_delay -violators > $cts_dir/violators.txt
report_checks -path_delay max -group_path_count 3 > $cts_dir/paths.txt
report_checks -path_delay min -group_path_count 3 > $cts_dir/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout > $cts_dir/electrical.txt

write_db $cts_dir/$design.odb
write_def $cts_dir/$design.def
