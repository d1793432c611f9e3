# A buffer beside each macro input pin that OpenROAD's antenna check names, so that the pin's own
# net is a short one and the long wire ends at the buffer's input. Every other cell keeps its place.
source flow/settings.tcl
source flow/timing.tcl

read_libraries
read_db $env(ANTENNA_START_DB)
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints
define_scenes
source $platform_dir/setRC.tcl
file mkdir $eco_dir
file mkdir $final_dir

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set met4 [[ord::get_db_tech] findLayer met4]

set entries {}
set channel [open $env(ANTENNA_PINS) r]
foreach line [split [read $channel] "\n"] {
  if {$line ne ""} {
    lappend entries [split $line "\t"]
  }
}
close $channel

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

# the buffer stands outside the macro's halo, straight out from the pin
set added {}
set touched {}
foreach entry $entries {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "antenna eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "antenna eco: no connected pin $inst_name/$pin_name"
  }
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  set away [expr {round(($macro_halo + 3.0) * $dbu)}]
  set sides [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
    [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
  set side [lindex [lsort -integer -stride 2 -index 0 $sides] 1]
  switch $side {
    west { set x [expr {[$box xMin] - $away}] }
    east { set x [expr {[$box xMax] + $away}] }
    south { set y [expr {[$box yMin] - $away}] }
    north { set y [expr {[$box yMax] + $away}] }
  }
  lappend touched [$iterm getNet]
  set name antenna_buffer_[llength $added]
  insert_buffer -buffer_cell $antenna_buffer -load_pins [get_pins [$inst getName]/$pin_name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name

  # the buffer's name gets a number appended, so it is found as the pin's new driver
  set buffer NULL
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set buffer [$other getInst]
    }
  }
  if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $antenna_buffer} {
    error "antenna eco: no buffer ahead of $inst_name/$pin_name"
  }
  lappend added $buffer
  puts "antenna eco: [$buffer getName] ahead of $inst_name/$pin_name, $side side"
}

# legalization with every other cell locked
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

# the cut nets are routed again, their new halves for the first time
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $eco_dir/drc.rpt -verbose 1
check_antennas -report_file $eco_dir/antenna.txt

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $fill_cells $final_dir/$design.v
write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef
puts "antenna eco: [llength $added] buffers"
