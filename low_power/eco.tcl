# Power recovery on the routed layout with its spares: cells on paths with slack take smaller
# sizes. Cells that keep their size keep their places, and only the nets of changed cells are
# routed again.
source flow/settings.tcl
source flow/timing.tcl
source flow/parasitics.tcl

read_libraries
read_db $env(ECO_START_DB)
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints
define_scenes
source $platform_dir/setRC.tcl
file mkdir $eco_dir
file mkdir $final_dir
extract_corners $timing_corners $eco_dir
report_worst_slack -max
report_worst_slack -min

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers

proc cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
  }
  return $cells
}

# New and resized cells are legalized with the rest locked, and every net whose pins changed or
# moved is routed again.
proc reroute {before} {
  set block [ord::get_db_block]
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

  set touched [dict create]
  set after [cells]
  dict for {name now} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::eco_dir/drc.rpt -verbose 1
  if {[check_antennas] > 0} {
    repair_antennas $::diode_cell -ratio_margin $::antenna_margin
    detailed_route -output_drc $::eco_dir/drc.rpt -verbose 1
  }
  extract_corners $::timing_corners $::eco_dir
}

# The reset trees, which a 6.5 ns bound holds, and the clock trees stay as they are.
set reset_pins [concat [get_pins -quiet -hierarchical */RESET_B] [get_pins -quiet -hierarchical */SET_B]]
set kept {}
foreach cell [concat [get_fanin -to $reset_pins -flat -only_cells] [get_cells -quiet {clkbuf_* clkload* scan_lockup_*}] \
    [get_cells -quiet * -filter "ref_name =~ *dlclkp*"]] {
  # the fan-in lists the top level too, which is no cell to keep
  if {![catch {get_full_name $cell} name] && $name ne ""} {
    lappend kept $cell
  }
}
set_dont_touch $kept
puts "eco: [llength $kept] cells of the reset and clock trees kept as they are"

proc limit_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Cells on paths with slack take smaller sizes down to power_recovery_floor of setup slack at the
# slow corner with the constraints' derates. Slew and load limits and hold are repaired again to
# the flow's margins, since smaller drivers left hold buffers on long wires over the slew limit.
set start [cells]
set before $start
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin [expr {$power_recovery_floor + $power_recovery_reserve}]
repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin $hold_margin
reroute $before

# Wires routed again can take a path below the floor or a net over its limits, so these are
# repaired in rounds.
set round 0
while {([worst_slack -max] < $power_recovery_floor || [worst_slack -min] < 0 || [limit_misses] > 0)
    && [incr round] <= $eco_rounds} {
  puts [format "eco: round %d from setup %.3f ns, hold %.3f ns, %d slew and capacitance violations" $round \
    [worst_slack -max] [worst_slack -min] [limit_misses]]
  set before [cells]
  global_route -start_incremental
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin [expr {$power_recovery_floor + $power_recovery_reserve}]
  repair_timing -hold -hold_margin $hold_margin
  reroute $before
}
unset_dont_touch $kept

set resized 0
dict for {name now} [cells] {
  if {[dict exists $start $name] && [lindex [dict get $start $name] 0] ne [lindex $now 0]} {
    incr resized
  }
}
puts "eco: $resized cells resized"

check_antennas -report_file $eco_dir/antenna.txt
filler_placement $fill_cells
global_connect
check_placement -verbose

set setup [worst_slack -max]
set hold [worst_slack -min]
set limits [limit_misses]
puts [format "eco: setup %.3f ns against a floor of %.2f ns, hold %.3f ns, %d slew and capacitance violations" \
  $setup $power_recovery_floor $hold $limits]
report_checks -path_delay max -group_path_count 3 > $eco_dir/paths.txt
report_checks -path_delay min -group_path_count 3 > $eco_dir/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/electrical.txt

write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $fill_cells $final_dir/$design.v
write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef
if {$setup < $power_recovery_floor || $hold < 0 || $limits > 0} {
  error "eco: setup, hold or the slew and load limits missed after routing"
}
