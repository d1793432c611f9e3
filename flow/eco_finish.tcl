# End of an ECO on a routed database, sourced after the change's cells are in (flow/eco_start.tcl):
# places in filler beside the loads, inputs from the nearest buffered copy, slew and load repair of
# the new nets, the new registers on the nearest core leaf, legalization with every start cell
# locked, routes of the changed nets, antennas, fill, parasitics, reports and the final files.
# The caller sets eco_report_cells, the cells whose paths new_paths.txt and new_hold.txt give.
# places
# Each new cell goes into the nearest free or filled stretch of a row, close to the cells that it
# connects; only the filler under it is taken out.
set rows [dict create]
set row_height 0
set row_origin {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  if {$row_origin eq {} || [$box yMin] < $row_origin} {
    set row_origin [$box yMin]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [expr {([$box yMin] - $row_origin) / $row_height}] \
    [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient] [[$row getSite] getWidth]]
}

proc row_index {y} {
  return [expr {($y - $::row_origin) / $::row_height}]
}

set occupied [dict create]
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  set box [$inst getBBox]
  set first [row_index [$box yMin]]
  set last [row_index [expr {[$box yMax] - 1}]]
  for {set index $first} {$index <= $last} {incr index} {
    if {[[$inst getMaster] getName] in $fill_cells} {
      dict lappend fillers $index [list [$box xMin] [$box xMax] $inst]
    } elseif {[[$inst getMaster] getName] eq $tie_cell} {
      # the tie cell's padding, as legalization keeps it
      set site_width [[[$inst getMaster] getSite] getWidth]
      dict lappend occupied $index [list [expr {[$box xMin] - $site_width}] [expr {[$box xMax] + $site_width}]]
    } else {
      dict lappend occupied $index [list [$box xMin] [$box xMax]]
    }
  }
}

# New cells join no unit's region, so the regions count as taken.
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set first [row_index [$box yMin]]
    set last [row_index [expr {[$box yMax] - 1}]]
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend occupied $index [list [$box xMin] [$box xMax]]
    }
  }
}

# free or filled stretches of one row segment
proc free_stretches {index x_min x_max} {
  set stretches {}
  set x $x_min
  set taken [expr {[dict exists $::occupied $index] ? [dict get $::occupied $index] : {}}]
  foreach interval [lsort -integer -index 0 $taken] {
    lassign $interval from to
    if {$to <= $x_min || $from >= $x_max} continue
    if {$from > $x} {
      lappend stretches [list $x $from]
    }
    set x [expr {max($x, $to)}]
  }
  if {$x < $x_max} {
    lappend stretches [list $x $x_max]
  }
  return $stretches
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# centre of the placed cells that a gate drives
proc load_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} continue
      if {[$cell getPlacementStatus] eq "NONE"} {
        return {}
      }
      lassign [cell_centre $cell] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$xs eq {}} {
    error "eco: [$inst getName] drives nothing"
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc place_near {inst target_x target_y} {
  set width [[$inst getMaster] getWidth]
  set centre_row [row_index $target_y]
  set best {}
  for {set step 0} {$step <= 40} {incr step} {
    set segments {}
    foreach index [lsort -unique [list [expr {$centre_row - $step}] [expr {$centre_row + $step}]]] {
      if {[dict exists $::rows $index]} {
        foreach segment [dict get $::rows $index] {
          lappend segments [list $index {*}$segment]
        }
      }
    }
    foreach segment $segments {
      lassign $segment index x_min x_max y_min orient site_width
      foreach stretch [free_stretches $index $x_min $x_max] {
        lassign $stretch from to
        if {$to - $from < $width} continue
        set x [expr {min(max($target_x - $width / 2, $from), $to - $width)}]
        set x [expr {$x_min + (($x - $x_min) / $site_width) * $site_width}]
        if {$x < $from} {
          incr x $site_width
        }
        if {$x + $width > $to} continue
        set cost [expr {abs($x + $width / 2 - $target_x) + abs($y_min + $::row_height / 2 - $target_y)}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $index $x $y_min $orient]
        }
      }
    }
    if {$best ne {} && [lindex $best 0] < ($step + 1) * $::row_height} break
  }
  if {$best eq {}} {
    error "eco: no room for [$inst getName]"
  }
  lassign $best cost index x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend ::occupied $index [list $x [expr {$x + $width}]]
  dict set ::reserved [$inst getName] [list $index $x [expr {$x + $width}]]

  # filler under the new cell
  set kept {}
  foreach filler [expr {[dict exists $::fillers $index] ? [dict get $::fillers $index] : {}}] {
    lassign $filler from to cell
    if {$from < $x + $width && $to > $x} {
      lappend ::fill_removed [$cell getName]
      odb::dbInst_destroy $cell
    } else {
      lappend kept $filler
    }
  }
  dict set ::fillers $index $kept
}

set fill_removed {}
set reserved [dict create]

# a new cell's room given back, before it is placed again
proc release {inst} {
  lassign [dict get $::reserved [$inst getName]] index from to
  set taken [dict get $::occupied $index]
  set position [lsearch -exact $taken [list $from $to]]
  dict set ::occupied $index [lreplace $taken $position $position]
  dict unset ::reserved [$inst getName]
}
foreach pair $new_registers {
  lassign $pair inst partner
  place_near $inst {*}[cell_centre $partner]
}
# gates from the registers backwards, each beside the cells that it drives
set pending [lrange $added [llength $new_registers] end]
while {[llength $pending] > 0} {
  set next {}
  foreach inst $pending {
    set centre [load_centre $inst]
    if {$centre eq {}} {
      lappend next $inst
      continue
    }
    place_near $inst {*}$centre
  }
  if {[llength $next] == [llength $pending]} {
    error "eco: [llength $next] gates drive cells that are never placed"
  }
  set pending $next
}
puts "eco: [llength $fill_removed] filler cells taken out"

# A cone input that comes from a distant register is taken from the copy of its output, behind
# the start's buffers, that lies nearest the gate.
proc buffered_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set cell [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {__(buf|clkbuf)_[0-9]+$} [[$cell getMaster] getName]]} continue
      set output [[$cell findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend copies $output
      }
    }
  }
  return $copies
}

set retapped 0
foreach inst [lrange $added [llength $new_registers] end] {
  lassign [cell_centre $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $start_nets [$net getName]]} continue
    set nearest {}
    foreach copy [buffered_copies $net] {
      foreach source [$copy getITerms] {
        if {![$source isOutputSignal]} continue
        lassign [cell_centre [$source getInst]] source_x source_y
        set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
        if {$nearest eq {} || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $copy]
        }
      }
    }
    set copy [lindex $nearest 1]
    if {$copy ne $net} {
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      connect $inst $pin $copy
      incr retapped
    }
  }
}
puts "eco: $retapped cone inputs taken from a nearer buffered copy"

# Repair of the new nets' slew and load. The start's cells and untouched nets are held, so only
# new cells are sized and only new or changed nets buffered; every new cell is then placed again.
estimate_parasitics -placement
set held_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    lappend held_cells [$inst getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [$net getSigType] eq "SIGNAL"} {
    lappend held_nets [$net getName]
  }
}
foreach pair $new_registers {
  foreach pin {RESET_B SCE} {
    lappend held_nets [[pin_net [lindex $pair 0] $pin] getName]
  }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
repair_design -slew_margin $slew_margin
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $added $inst] < 0} {
    lappend added $inst
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        remember [$iterm getNet]
      }
    }
  }
}
foreach inst $added {
  if {[dict exists $reserved [$inst getName]]} {
    release $inst
  }
}
foreach inst $added {
  place_near $inst {*}[cell_centre $inst]
}
puts "eco: [llength $added] cells after repair, [llength $fill_removed] filler cells taken out"

# clock: each new register on the nearest leaf of the core tree
set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_*_core_clk [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [list $net {*}[cell_centre [$iterm getInst]]]
      }
    }
  }
}
if {$leaves eq {}} {
  error "eco: no leaf of the core clock tree"
}
foreach pair $new_registers {
  set inst [lindex $pair 0]
  lassign [cell_centre $inst] x y
  set nearest {}
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $net]
    }
  }
  connect $inst CLK [lindex $nearest 1]
  puts "eco: [$inst getName] on [[lindex $nearest 1] getName]"
}
global_connect

# legalization with every start cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters $tie_cell -left 1 -right 1
if {[catch {detailed_placement} message]} {
  foreach inst $added {
    puts "eco: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation] [$inst getOrient]"
  }
  error $message
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $locked {
  lassign [dict get $start_cells [$inst getName]] master x y orient
  if {[list $x $y] ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
puts "eco: $moved start cells moved"
if {$moved > 0} {
  error "eco: legalization moved start cells"
}
# routes of the changed nets only
set changed 0
dict for {name net} $touched {
  if {[catch {net_pins $net} pins] || [dict get $start_pins $name] eq $pins} continue
  incr changed
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed nets with new or other pins, routed again"
global_route -end_incremental
detailed_route -output_drc $eco_dir/drc.rpt -verbose 1

# Rerouted long nets can break antenna rules again.
set round 0
while {[check_antennas] > 0 && [incr round] <= 3} {
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $eco_dir/drc.rpt -verbose 1
}
check_antennas -report_file $eco_dir/antenna.txt

# fill where the new cells left room
filler_placement $fill_cells
global_connect
check_placement -verbose

extract_corners $timing_corners $eco_dir
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 3 > $eco_dir/paths.txt
report_checks -path_delay min -group_path_count 3 > $eco_dir/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/electrical.txt
report_checks -through [get_pins -of_objects [get_cells $eco_report_cells]] -path_delay max > $eco_dir/new_paths.txt
report_checks -through [get_pins -of_objects [get_cells $eco_report_cells]] -path_delay min > $eco_dir/new_hold.txt

set listing [open $eco_dir/added.txt w]
puts $listing [join [lmap inst $added { $inst getName }] "\n"]
close $listing

write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $fill_cells $final_dir/$design.v
write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef
