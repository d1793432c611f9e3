source flow/settings.tcl
source flow/timing.tcl
source flow/parasitics.tcl

read_libraries
read_db $env(SPARE_START_DB)
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints
define_scenes
source $platform_dir/setRC.tcl
file mkdir $eco_dir
file mkdir $final_dir

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the start's cells and places, to show what the change moved
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# cells of each row, filler apart
set row_height 0
set row_origin {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  if {$row_origin eq {} || [$box yMin] < $row_origin} {
    set row_origin [$box yMin]
  }
}
set row_cells [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend row_cells [expr {($y - $row_origin) / $row_height}] $inst
  }
}

# the plan: instance, cell, origin in um, orientation, cluster, region
set plan [open $env(SPARE_PLAN) r]
set spares {}
while {[gets $plan line] >= 0} {
  if {[string match #* $line] || [string match instance* $line]} continue
  lappend spares [split $line \t]
}
close $plan
if {[llength $spares] == 0} {
  error "spares: empty plan $env(SPARE_PLAN)"
}

# spares in place of the filler under them
set orientations {N R0 FS MX}
set added {}
set clusters [dict create]
set fill_removed 0
foreach spare $spares {
  lassign $spare name cell x y orient cluster region
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spares: no cell $cell"
  }
  set x_min [expr {round($x * $dbu)}]
  set y_min [expr {round($y * $dbu)}]
  set x_max [expr {$x_min + [$master getWidth]}]

  # the tie cell's padding must hold no filler either, or the legalizer moves it
  set padding [expr {$cell eq $tie_cell ? [[$master getSite] getWidth] : 0}]
  set index [expr {($y_min - $row_origin) / $row_height}]
  if {($y_min - $row_origin) % $row_height != 0} {
    error "spares: $name is off the rows"
  }
  set under {}
  foreach inst [expr {[dict exists $row_cells $index] ? [dict get $row_cells $index] : {}}] {
    if {[catch {$inst getBBox} box]} continue
    if {[$box xMin] >= $x_max + $padding || [$box xMax] <= $x_min - $padding} continue
    if {[[$inst getMaster] getName] ni $fill_cells} {
      error "spares: $name would lie on [$inst getName]"
    }
    lappend under $inst
  }
  foreach inst $under {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get $orientations $orient]
  $inst setLocation $x_min $y_min
  $inst setPlacementStatus PLACED
  if {$region ne "none"} {
    set group [$block findGroup $region]
    if {$group eq "NULL"} {
      error "spares: no group $region"
    }
    $group addInst $inst
  }
  dict lappend clusters $cluster $inst
  lappend added $inst
}
puts "spares: [llength $added] cells in [dict size $clusters] clusters, $fill_removed filler cells taken out"

# every spare input on its cluster's tie
set tie_nets {}
dict for {cluster cells} $clusters {
  set tie {}
  foreach inst $cells {
    if {[[$inst getMaster] getName] eq $tie_cell} {
      set tie $inst
    }
  }
  if {$tie eq {}} {
    error "spares: cluster $cluster has no tie cell"
  }
  set net [odb::dbNet_create $block spare_${cluster}_lo]
  lappend tie_nets $net
  [$tie findITerm LO] connect $net
  foreach inst $cells {
    if {$inst eq $tie} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
  }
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
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $locked {
  lassign [dict get $start_cells [$inst getName]] x y orient
  if {[list $x $y] ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
foreach spare $spares inst $added {
  lassign $spare name cell x y
  if {[list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] ne [$inst getLocation]} {
    incr moved
    puts "spares: $name moved from its planned place ($x $y) to [lmap value [$inst getLocation] { expr {$value / double($dbu)} }]"
  }
}
puts "spares: $moved cells moved by legalization"
if {$moved > 0} {
  error "spares: legalization moved cells"
}

# the tie nets alone are routed
global_route -end_incremental
detailed_route -output_drc $eco_dir/drc.rpt -verbose 1

set round 0
while {[check_antennas] > 0 && [incr round] <= 3} {
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $eco_dir/drc.rpt -verbose 1
}
check_antennas -report_file $eco_dir/antenna.txt

filler_placement $fill_cells
global_connect
check_placement -verbose

# held from every later repair
foreach inst $added {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

extract_corners $timing_corners $eco_dir
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 3 > $eco_dir/paths.txt
report_checks -path_delay min -group_path_count 3 > $eco_dir/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/electrical.txt

write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $fill_cells $final_dir/$design.v
write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef
