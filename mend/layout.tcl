# Release 4.0 with the mend, as an ECO on release 4.0's routed database: the registers that the mend
# adds and the fan-in cones of those whose next state it changes (ECO_CONES, from mend/cones.py) go in
# with every start cell locked in place, the new registers join the core tree at its nearest leaf
# and their scan chain after the register that they feed, and only nets with new or other pins are
# routed again.
source flow/settings.tcl
source flow/timing.tcl
source flow/parasitics.tcl
source $env(ECO_CONES)

read_libraries
read_db $env(ECO_START_DB)
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints
define_scenes
source $platform_dir/setRC.tcl
file mkdir $eco_dir
file mkdir $final_dir

set block [ord::get_db_block]
set db [ord::get_db]

# the start's cells and places, to show what the change moved
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

proc find_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the start database"
  }
  return $inst
}

# names as the database keeps them, with the brackets of an escaped Verilog name escaped
proc database_name {name} {
  return [string map {\\\[ \\\[ \\\] \\\] [ \\[ ] \\]} $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc cone_net {reference} {
  lassign $reference kind name
  if {$kind eq "register"} {
    return [pin_net [find_cell $name] Q]
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [database_name $name]]
  }
  return $net
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
}

# nets as the start had them, kept before their first change
proc remember {net} {
  set name [$net getName]
  if {![dict exists $::touched $name]} {
    dict set ::touched $name $net
    dict set ::start_pins $name [net_pins $net]
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    remember [$iterm getNet]
    $iterm disconnect
  }
  remember $net
  $iterm connect $net
}

set touched [dict create]
set start_pins [dict create]
set added {}

# new registers
# Each new register follows in its scan chain the register that it feeds (string map below), on
# that register's reset and scan enable.
set partner_names {overflow_armed overflow_recorded}
set new_registers {}
foreach register $eco_registers {
  lassign $register master name d_reference q_name
  set partner_name [string map $partner_names $name]
  if {$partner_name eq $name} {
    error "eco: no register to follow for $name"
  }
  set partner [find_cell $partner_name]
  set scan_master [$db findMaster [regsub {__df} $master {__sdf}]]
  if {$scan_master eq "NULL"} {
    error "eco: no scan twin of $master"
  }
  set inst [odb::dbInst_create $block $scan_master [database_name $name]]
  lappend added $inst
  lappend new_registers [list $inst $partner]

  set partner_q [pin_net $partner Q]
  set q_net [odb::dbNet_create $block [database_name $q_name]]
  remember $partner_q
  set followers 0
  foreach iterm [$partner_q getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set load [$iterm getInst]
      $iterm disconnect
      [$load findITerm SCD] connect $q_net
      incr followers
    }
  }
  if {$followers != 1} {
    error "eco: $partner_name feeds $followers scan inputs, not one"
  }
  connect $inst Q $q_net
  connect $inst SCD $partner_q
  connect $inst SCE [pin_net $partner SCE]
  connect $inst RESET_B [pin_net $partner RESET_B]
}

# gates of the new and changed registers' fan-in cones
foreach gate $eco_gates {
  lassign $gate master name connections
  set inst [odb::dbInst_create $block [$db findMaster $master] [database_name $name]]
  lappend added $inst
  foreach {pin reference} $connections {
    connect $inst $pin [cone_net $reference]
  }
}
foreach register $eco_registers {
  lassign $register master name d_reference q_name
  connect [find_cell $name] D [cone_net $d_reference]
}
# registers whose next state changes take their new cone at D
foreach register $eco_changed {
  lassign $register name d_reference
  connect [find_cell $name] D [cone_net $d_reference]
}
puts "eco: [llength $new_registers] registers and [expr {[llength $added] - [llength $new_registers]}] gates added, [llength $eco_changed] registers given a new cone"

# Registers that the new netlist lacks go, with the gates that then drive nothing, back through
# their fan-in; spare cells, which drive nothing by design, stay.
set removed {}
foreach name $eco_removed_registers {
  lappend removed $name
  odb::dbInst_destroy [find_cell $name]
}
set swept 1
while {$swept} {
  set swept 0
  foreach net [dict values $touched] {
    if {[catch {$net getName}]} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [lsearch -exact $added $inst] >= 0} continue
      if {[string match spare_* [$inst getName]]} continue
      set loads 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr loads [expr {[llength [[$output getNet] getITerms]] + [llength [[$output getNet] getBTerms]] - 1}]
        }
      }
      if {$loads == 0 && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        lappend removed [$inst getName]
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            remember [$input getNet]
          }
        }
        odb::dbInst_destroy $inst
        set swept 1
        break
      }
    }
  }
}
puts "eco: [llength $removed] cells removed: [join $removed { }]"
# nets that the removed cells left without a pin go, with their wires
set emptied 0
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "eco: $emptied nets without pins removed"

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
set mended [get_cells [concat [lmap register $eco_registers { lindex $register 1 }] [lmap register $eco_changed { lindex $register 0 }]]]
report_checks -to $mended -path_delay max -group_path_count 20 > $eco_dir/new_paths.txt
report_checks -to $mended -path_delay min -group_path_count 20 > $eco_dir/new_hold.txt
report_checks -from $mended -path_delay max -group_path_count 20 >> $eco_dir/new_paths.txt
report_checks -from $mended -path_delay min -group_path_count 20 >> $eco_dir/new_hold.txt

set listing [open $eco_dir/added.txt w]
puts $listing [join [lmap inst $added { $inst getName }] "\n"]
close $listing

write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $fill_cells $final_dir/$design.v
write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef
