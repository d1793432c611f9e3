source flow/settings.tcl
source flow/timing.tcl
source flow/parasitics.tcl

read_libraries
read_db $env(REVISION_START_DB)
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints
define_scenes
source $platform_dir/setRC.tcl
file mkdir $eco_dir
file mkdir $final_dir

set block [ord::get_db_block]

# the start's cells, to show that none changed
proc cell_list {block} {
  set cells {}
  foreach inst [$block getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return [lsort -index 0 $cells]
}
set start_cells [cell_list $block]

proc read_table {path columns} {
  set rows {}
  set source [open $path r]
  while {[gets $source line] >= 0} {
    if {$line eq {} || [string match #* $line]} continue
    set fields [split $line \t]
    if {[lindex $fields 0] eq "instance"} continue
    if {[llength $fields] != $columns} {
      error "revision: unparsed line in $path: $line"
    }
    lappend rows $fields
  }
  close $source
  if {$rows eq {}} {
    error "revision: $path lists nothing"
  }
  return $rows
}

proc find_inst {block name cell} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "revision: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $cell} {
    error "revision: $name is a [[$inst getMaster] getName], not a $cell"
  }
  return $inst
}

# a net that the start lacks is the change's own
set created {}
proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    lappend ::created $name
    puts "revision: net $name created"
  }
  return $net
}

set held {}
proc release {object} {
  if {[$object isDoNotTouch]} {
    lappend ::held $object
    $object setDoNotTouch 0
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# spare pins off their tie net
set touched [dict create]
set cut [dict create]
foreach row [read_table $env(REVISION_SPARES) 5] {
  lassign $row name cell cluster pin net_name
  set inst [find_inst $block $name $cell]
  if {![string match spare_${cluster}_* $name]} {
    error "revision: $name is not in cluster $cluster"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "revision: $name has no pin $pin"
  }
  set tie [$iterm getNet]
  if {[$iterm isInputSignal]} {
    if {$tie eq "NULL" || [$tie getName] ne "spare_${cluster}_lo"} {
      error "revision: $name/$pin is not on spare_${cluster}_lo"
    }
    dict set touched [$tie getName] $tie
    dict set cut [$tie getName] $tie
  } elseif {$tie ne "NULL"} {
    error "revision: output $name/$pin is already on [$tie getName]"
  }
  set net [find_net $block $net_name]

  # spares and their ties are held from repair, which also bars these edits
  release $inst
  if {$tie ne "NULL"} {
    release $tie
  }
  $iterm disconnect
  $iterm connect $net
  dict set touched $net_name $net
  puts "revision: $name/$pin from [expr {$tie eq "NULL" ? "open" : [$tie getName]}] to $net_name"
}

# start pins onto the change's nets
foreach row [read_table $env(REVISION_LOADS) 5] {
  lassign $row name cell pin from to
  set inst [find_inst $block $name $cell]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $from} {
    error "revision: $name/$pin is not on $from"
  }
  set old [$iterm getNet]
  set net [find_net $block $to]
  release $inst
  release $old
  $iterm disconnect
  $iterm connect $net
  dict set touched $from $old
  dict set touched $to $net
  dict set cut $from $old
  puts "revision: $name/$pin from $from to $to"
}

# A net that lost a pin is routed again whole, since its old wire still reaches that pin. A net
# that only gained one keeps its wire and gets a branch, so that the router disturbs less.
dict for {name net} $cut {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "revision: [dict size $touched] nets touched: [dict keys $touched]"
puts "revision: [dict size $cut] of them routed again whole: [dict keys $cut]"
global_route -end_incremental
detailed_route {*}$env(METAL_ONLY_ROUTE_OPTIONS) -output_drc $eco_dir/drc.rpt -verbose 1

# a diode would change the base layers, so an antenna stops the change
set antennas [check_antennas -report_file $eco_dir/antenna.txt]
if {$antennas > 0} {
  error "revision: $antennas antenna violations after routing, see $eco_dir/antenna.txt; route those nets on higher layers or add jumpers"
}

foreach object [lsort -unique $held] {
  $object setDoNotTouch 1
}
foreach name $created {
  [$block findNet $name] setDoNotTouch 1
}

# same cells, masters, places and fill as the start
set final_cells [cell_list $block]
if {$final_cells ne $start_cells} {
  set changed 0
  foreach before $start_cells after $final_cells {
    if {$before ne $after} {
      puts "revision: cell changed: $before -> $after"
      if {[incr changed] >= 20} break
    }
  }
  error "revision: the change altered cells"
}
puts "revision: [llength $final_cells] cells, each as in the start"

extract_corners $timing_corners $eco_dir
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 3 > $eco_dir/paths.txt
report_checks -path_delay min -group_path_count 3 > $eco_dir/hold.txt
set paths [open $eco_dir/read_path.txt w]
close $paths
foreach name $created {
  report_checks -path_delay max -through [get_nets $name] >> $eco_dir/read_path.txt
  report_checks -path_delay min -through [get_nets $name] >> $eco_dir/read_path.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/electrical.txt

write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $fill_cells $final_dir/$design.v
write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef
