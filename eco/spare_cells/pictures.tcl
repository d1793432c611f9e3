source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# every spare highlighted, the cluster of the close-up in a second colour
set cluster_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_c* $name]} continue
  if {[string match spare_$env(PICTURE_CLUSTER)_* $name]} {
    lappend cluster_cells $inst
    select -type Inst -name $name -highlight 1
  } else {
    select -type Inst -name $name -highlight 0
  }
}
if {[llength $cluster_cells] == 0} {
  error "pictures: no cluster $env(PICTURE_CLUSTER)"
}

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible true
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }] \
  -width 1600 $env(PICTURE_PNG)

# the close-up shows the tie net's routes
set x_min {}
foreach inst $cluster_cells {
  set box [$inst getBBox]
  if {$x_min eq {}} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
  }
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
set margin [expr {10 * $dbu}]
select -type Net -name spare_$env(PICTURE_CLUSTER)_lo -highlight 2
save_image -area [lmap value [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] \
  [expr {$y_max + $margin}]] { expr {$value / double($dbu)} }] -width 1600 $env(PICTURE_CLOSEUP)
